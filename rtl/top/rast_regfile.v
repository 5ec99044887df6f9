// ==========================================================================
// rast_regfile.v : AXI4-Lite registers and command slot
// ==========================================================================

module rast_regfile (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        port_rst_n,

    // AXI4-Lite
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire        irq,

    // core domain
    input  wire        clk,
    input  wire        core_rst_n,
    output wire        cmd_req,
    output wire [2:0]  cmd_type,
    output wire [39:0] cmd_data,
    output wire        cmd_open,
    input  wire        cmd_ack,
    input  wire        flush_toggle,
    input  wire        error_toggle,
    input  wire        ev_dropped,
    output wire [5:0]  rd_index,
    input  wire [31:0] core_rd_data
);

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;
    localparam [1:0] RESP_DECERR = 2'b11;

    localparam [2:0] CMD_TABLE  = 3'd2;
    localparam [2:0] CMD_FLUSH  = 3'd3;
    localparam [2:0] CMD_CONFIG = 3'd4;
    localparam [2:0] CMD_CLEAR  = 3'd5;

    localparam [2:0] W_IDLE = 3'd0;
    localparam [2:0] W_TAKE = 3'd1;
    localparam [2:0] W_EXEC = 3'd2;
    localparam [2:0] W_WAIT = 3'd3;
    localparam [2:0] W_RESP = 3'd4;

    localparam [1:0] R_IDLE = 2'd0;
    localparam [1:0] R_TAKE = 2'd1;
    localparam [1:0] R_DATA = 2'd2;
    localparam [1:0] R_RESP = 2'd3;

    // register indices (byte offset / 4)
    localparam [9:0] IDX_ID         = 10'h000;
    localparam [9:0] IDX_STATUS     = 10'h001;
    localparam [9:0] IDX_IRQ_STATUS = 10'h002;
    localparam [9:0] IDX_IRQ_ENABLE = 10'h003;
    localparam [9:0] IDX_FB_BASE_LO = 10'h004;
    localparam [9:0] IDX_FB_BASE_HI = 10'h005;
    localparam [9:0] IDX_SCREEN     = 10'h006;
    localparam [9:0] IDX_FLUSH      = 10'h007;
    localparam [9:0] IDX_PERF_CLEAR = 10'h02B;

    // ======================================================================
    // Registers
    // ======================================================================

    reg [2:0]   irq_status_q;
    reg [2:0]   irq_enable_q;
    reg [19:0]  fb_base_lo_q;
    reg [7:0]   fb_base_hi_q;
    reg [5:0]   screen_w_q;
    reg [5:0]   screen_h_q;
    reg [255:0] falloff_q;
    integer     slot_word;

    function automatic is_falloff;
        input [9:0] index;
        is_falloff = (index >= 10'h010) & (index <= 10'h017);
    endfunction

    function automatic is_counter;
        input [9:0] index;
        is_counter = (index[9:4] == 6'b00_0010) & (index[3:0] != 4'hF) & (index != IDX_PERF_CLEAR);
    endfunction

    function automatic is_mapped;
        input [9:0] index;
        is_mapped = (index[9:3] == 7'd0) | is_falloff(index) | (is_counter(index) | (index == IDX_PERF_CLEAR));
    endfunction

    // one word of the falloff master copy
    function automatic [31:0] falloff_select;
        input [255:0] falloff;
        input [2:0]   word;
        begin
            case (word)
                3'd0:    falloff_select = falloff[31:0];
                3'd1:    falloff_select = falloff[63:32];
                3'd2:    falloff_select = falloff[95:64];
                3'd3:    falloff_select = falloff[127:96];
                3'd4:    falloff_select = falloff[159:128];
                3'd5:    falloff_select = falloff[191:160];
                3'd6:    falloff_select = falloff[223:192];
                default: falloff_select = falloff[255:224];
            endcase
        end
    endfunction

    // value of a register held in this domain
    function automatic [31:0] local_value;
        input [9:0]   index;
        input [2:0]   irq_status;
        input [2:0]   irq_enable;
        input [19:0]  fb_base_lo;
        input [7:0]   fb_base_hi;
        input [5:0]   screen_w;
        input [5:0]   screen_h;
        input [255:0] falloff;
        begin
            case (index)
                IDX_ID:         local_value = 32'h5241_5354;
                IDX_IRQ_STATUS: local_value = {29'd0, irq_status};
                IDX_IRQ_ENABLE: local_value = {29'd0, irq_enable};
                IDX_FB_BASE_LO: local_value = {fb_base_lo, 12'd0};
                IDX_FB_BASE_HI: local_value = {24'd0, fb_base_hi};
                IDX_SCREEN:     local_value = {10'd0, screen_h, 10'd0, screen_w};
                default:        local_value = is_falloff(index) ? falloff_select(falloff, index[2:0]) : 32'd0;
            endcase
        end
    endfunction

    // ======================================================================
    // Command slot
    // ======================================================================

    reg        cmd_req_q;
    reg [2:0]  cmd_type_q;
    reg [39:0] cmd_data_q;
    reg        cmd_open_q;
    reg        cmd_drop_q;

    wire core_in_reset = ~core_rst_n;
    wire pending       = cmd_req_q ^ cmd_ack;

    // ======================================================================
    // Write channel
    // ======================================================================

    reg [2:0]  w_state_q;
    reg        awready_q;
    reg        wready_q;
    reg        bvalid_q;
    reg [1:0]  bresp_q;
    reg [9:0]  w_index_q;
    reg [31:0] w_data_q;
    reg [3:0]  w_strb_q;
    reg        w_flush_q;

    reg        replay_needed_q;
    reg        replay_wait_q;
    reg [3:0]  replay_step_q;

    wire [31:0] strb_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
    wire [31:0] w_old     = local_value(w_index_q, irq_status_q, irq_enable_q, fb_base_lo_q, fb_base_hi_q,
                                        screen_w_q, screen_h_q, falloff_q);
    wire [31:0] w_merged  = (w_data_q & strb_mask) | (w_old & ~strb_mask);

    wire        exec         = (w_state_q == W_EXEC);
    wire        sel_fb_lo    = (w_index_q == IDX_FB_BASE_LO);
    wire        sel_fb_hi    = (w_index_q == IDX_FB_BASE_HI);
    wire        sel_screen   = (w_index_q == IDX_SCREEN);
    wire        sel_falloff  = is_falloff(w_index_q);
    wire        sel_flush    = (w_index_q == IDX_FLUSH) & w_data_q[0];
    wire        sel_clear    = (w_index_q == IDX_PERF_CLEAR) & w_data_q[0];
    wire        w_unmapped   = ~is_mapped(w_index_q);

    wire [19:0] fb_base_lo_new = sel_fb_lo  ? w_merged[31:12] : fb_base_lo_q;
    wire [7:0]  fb_base_hi_new = sel_fb_hi  ? w_merged[7:0]   : fb_base_hi_q;
    wire [5:0]  screen_w_new   = sel_screen ? w_merged[5:0]   : screen_w_q;
    wire [5:0]  screen_h_new   = sel_screen ? w_merged[21:16] : screen_h_q;

    // A configuration or table write while the core is in reset or not yet
    // replayed only updates the register, because the replay carries it.
    wire        core_closed  = core_in_reset | replay_needed_q;
    wire        w_wants_cmd  = sel_fb_lo | sel_fb_hi | sel_screen | sel_falloff | sel_flush | sel_clear;
    wire        w_issue      = exec & w_wants_cmd & ~core_closed;
    wire [2:0]  w_cmd_type   = sel_falloff ? CMD_TABLE :
                               sel_flush   ? CMD_FLUSH :
                               sel_clear   ? CMD_CLEAR : CMD_CONFIG;
    wire [39:0] w_cmd_data   = sel_falloff ? {1'b0, w_strb_q, w_index_q[2:0], w_merged}
                                           : {screen_h_new, screen_w_new, fb_base_hi_new, fb_base_lo_new};
    wire        write_open   = ~replay_needed_q | core_in_reset;

    always @(posedge reg_clk)
        if (!reg_rst_n)
            w_state_q <= W_IDLE;
        else
            case (w_state_q)
                W_IDLE: if (s_axil_awvalid && s_axil_wvalid && write_open)
                            w_state_q <= W_TAKE;
                W_TAKE: w_state_q <= W_EXEC;
                W_EXEC: w_state_q <= w_issue ? W_WAIT : W_RESP;
                W_WAIT: if (!pending)
                            w_state_q <= W_RESP;
                default: if (s_axil_bready)
                            w_state_q <= W_IDLE;
            endcase

    always @(posedge reg_clk)
        if (!port_rst_n) begin
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
            bvalid_q  <= 1'b0;
        end else begin
            awready_q <= (w_state_q == W_IDLE) & s_axil_awvalid & s_axil_wvalid & write_open;
            wready_q  <= (w_state_q == W_IDLE) & s_axil_awvalid & s_axil_wvalid & write_open;
            if ((exec && !w_issue) || (w_state_q == W_WAIT && !pending))
                bvalid_q <= 1'b1;
            else if (s_axil_bready)
                bvalid_q <= 1'b0;
        end

    always @(posedge reg_clk)
        if (w_state_q == W_TAKE) begin
            w_index_q <= s_axil_awaddr[11:2];
            w_data_q  <= s_axil_wdata;
            w_strb_q  <= s_axil_wstrb;
        end

    always @(posedge reg_clk)
        if (!reg_rst_n) begin
            w_flush_q <= 1'b0;
            bresp_q   <= RESP_OKAY;
        end else if (exec) begin
            w_flush_q <= sel_flush;
            if (w_unmapped)
                bresp_q <= RESP_DECERR;
            else if (sel_flush && core_closed)
                bresp_q <= RESP_SLVERR;
            else
                bresp_q <= RESP_OKAY;
        end else if (w_state_q == W_WAIT && !pending && w_flush_q && (cmd_drop_q || core_in_reset)) begin
            bresp_q <= RESP_SLVERR;
        end

    // register updates
    always @(posedge reg_clk)
        if (!reg_rst_n) begin
            fb_base_lo_q <= 20'd0;
            fb_base_hi_q <= 8'd0;
            screen_w_q   <= 6'd15;
            screen_h_q   <= 6'd3;
            irq_enable_q <= 3'd0;
            falloff_q    <= {256{1'b1}};
        end else if (exec) begin
            fb_base_lo_q <= fb_base_lo_new;
            fb_base_hi_q <= fb_base_hi_new;
            screen_w_q   <= screen_w_new;
            screen_h_q   <= screen_h_new;
            if (w_index_q == IDX_IRQ_ENABLE)
                irq_enable_q <= w_merged[2:0];
            if (sel_falloff)
                for (slot_word = 0; slot_word < 8; slot_word = slot_word + 1)
                    if (w_index_q[2:0] == slot_word[2:0])
                        falloff_q[32*slot_word +: 32] <= w_merged;
        end

    // ======================================================================
    // Replay
    // ======================================================================

    // After a reset of either domain the configuration and the falloff
    // table are sent again, so the core holds the register values.
    wire        replay_issue = replay_needed_q & ~core_in_reset & ~replay_wait_q & ~pending
                             & (w_state_q != W_TAKE) & (w_state_q != W_EXEC) & (w_state_q != W_WAIT);
    wire        replay_table = (replay_step_q != 4'd0);
    wire [2:0]  replay_word  = replay_step_q[2:0] - 3'd1;
    wire [39:0] replay_data  = replay_table ? {1'b0, 4'hF, replay_word, falloff_select(falloff_q, replay_word)}
                                            : {screen_h_q, screen_w_q, fb_base_hi_q, fb_base_lo_q};
    wire        replay_done  = replay_wait_q & ~pending;

    always @(posedge reg_clk)
        if (!reg_rst_n) begin
            replay_needed_q <= 1'b1;
            replay_wait_q   <= 1'b0;
            replay_step_q   <= 4'd0;
        end else begin
            if (replay_issue)
                replay_wait_q <= 1'b1;
            else if (replay_done)
                replay_wait_q <= 1'b0;

            if (core_in_reset) begin
                replay_needed_q <= 1'b1;
                replay_step_q   <= 4'd0;
            end else if (replay_done && !cmd_drop_q) begin
                if (replay_step_q == 4'd8) begin
                    replay_needed_q <= 1'b0;
                    replay_step_q   <= 4'd0;
                end else begin
                    replay_step_q   <= replay_step_q + 4'd1;
                end
            end
        end

    // ======================================================================
    // Command issue
    // ======================================================================

    always @(posedge reg_clk)
        if (!reg_rst_n) begin
            cmd_req_q  <= 1'b0;
            cmd_drop_q <= 1'b0;
        end else begin
            if (w_issue || replay_issue)
                cmd_req_q <= ~cmd_req_q;
            if (w_issue || replay_issue)
                cmd_drop_q <= 1'b0;
            else if (core_in_reset)
                cmd_drop_q <= 1'b1;
        end

    always @(posedge reg_clk)
        if (w_issue) begin
            cmd_type_q <= w_cmd_type;
            cmd_data_q <= w_cmd_data;
            cmd_open_q <= 1'b0;
        end else if (replay_issue) begin
            cmd_type_q <= replay_table ? CMD_TABLE : CMD_CONFIG;
            cmd_data_q <= replay_data;
            cmd_open_q <= (replay_step_q == 4'd8);
        end

    // ======================================================================
    // Interrupt status
    // ======================================================================

    reg flush_seen_q;
    reg error_seen_q;
    reg drop_late_q;
    reg irq_q;

    wire flush_event = (flush_toggle != flush_seen_q) & ~core_in_reset;
    wire error_event = (error_toggle != error_seen_q) & ~core_in_reset;
    wire drop_event  = ev_dropped | drop_late_q;
    wire [2:0] irq_clear = (exec && w_index_q == IDX_IRQ_STATUS) ? w_data_q[2:0] : 3'd0;

    // The core's toggles restart at 0 in its reset, so a change seen while
    // it is in reset is no event.
    always @(posedge reg_clk) begin
        flush_seen_q <= flush_toggle;
        error_seen_q <= error_toggle;
    end

    // The drop pulse lasts one clk cycle, so a copy one cycle later lets
    // each register-clock edge see the drops of both clk cycles before it.
    // The copy has no reset and drops are not masked in the core reset,
    // because the binner's pulse is already low there and a drop made just
    // before the reset must still set the bit.
    always @(posedge clk)
        drop_late_q <= ev_dropped;

    always @(posedge reg_clk)
        if (!reg_rst_n)
            irq_status_q <= 3'd0;
        else
            irq_status_q <= (irq_status_q & ~irq_clear) | {drop_event, error_event, flush_event};

    always @(posedge reg_clk)
        if (!port_rst_n)
            irq_q <= 1'b0;
        else
            irq_q <= |(irq_status_q & irq_enable_q);

    // ======================================================================
    // Read channel
    // ======================================================================

    reg [1:0]  r_state_q;
    reg        arready_q;
    reg        rvalid_q;
    reg [9:0]  r_index_q;
    reg [31:0] rdata_q;
    reg [1:0]  rresp_q;

    wire [31:0] r_local = local_value(r_index_q, irq_status_q, irq_enable_q, fb_base_lo_q, fb_base_hi_q,
                                      screen_w_q, screen_h_q, falloff_q);
    wire        r_core  = is_counter(r_index_q) | (r_index_q == IDX_STATUS);
    wire [31:0] r_value = r_core ? core_rd_data : r_local;

    always @(posedge reg_clk)
        if (!reg_rst_n)
            r_state_q <= R_IDLE;
        else
            case (r_state_q)
                R_IDLE: if (s_axil_arvalid)
                            r_state_q <= R_TAKE;
                R_TAKE: r_state_q <= R_DATA;
                R_DATA: r_state_q <= R_RESP;
                default: if (s_axil_rready)
                            r_state_q <= R_IDLE;
            endcase

    always @(posedge reg_clk)
        if (!port_rst_n) begin
            arready_q <= 1'b0;
            rvalid_q  <= 1'b0;
        end else begin
            arready_q <= (r_state_q == R_IDLE) & s_axil_arvalid;
            if (r_state_q == R_DATA)
                rvalid_q <= 1'b1;
            else if (s_axil_rready)
                rvalid_q <= 1'b0;
        end

    // The core-side read register follows the new index on the clk edge
    // between two register-clock edges, so the value is taken one
    // register-clock cycle after the address.
    always @(posedge reg_clk) begin
        if (r_state_q == R_TAKE)
            r_index_q <= s_axil_araddr[11:2];
        if (r_state_q == R_DATA)
            rdata_q <= is_mapped(r_index_q) ? r_value : 32'd0;
    end

    always @(posedge reg_clk)
        if (!reg_rst_n)
            rresp_q <= RESP_OKAY;
        else if (r_state_q == R_DATA)
            rresp_q <= is_mapped(r_index_q) ? RESP_OKAY : RESP_DECERR;

    // ======================================================================
    // Outputs
    // ======================================================================

    assign s_axil_awready = awready_q;
    assign s_axil_wready  = wready_q;
    assign s_axil_bresp   = bresp_q;
    assign s_axil_bvalid  = bvalid_q;
    assign s_axil_arready = arready_q;
    assign s_axil_rdata   = rdata_q;
    assign s_axil_rresp   = rresp_q;
    assign s_axil_rvalid  = rvalid_q;
    assign irq            = irq_q;

    assign cmd_req  = cmd_req_q;
    assign cmd_type = cmd_type_q;
    assign cmd_data = cmd_data_q;
    assign cmd_open = cmd_open_q;
    assign rd_index = r_index_q[5:0];

endmodule
