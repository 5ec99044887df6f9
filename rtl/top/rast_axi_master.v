// ==========================================================================
// rast_axi_master.v : AXI4 tile master for the eight partitions
// ==========================================================================

module rast_axi_master (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          port_rst_n,

    // read address
    output wire [3:0]    m_axi_arid,
    output wire [39:0]   m_axi_araddr,
    output wire [7:0]    m_axi_arlen,
    output wire [2:0]    m_axi_arsize,
    output wire [1:0]    m_axi_arburst,
    output wire          m_axi_arvalid,
    input  wire          m_axi_arready,

    // read data
    input  wire [3:0]    m_axi_rid,
    input  wire [255:0]  m_axi_rdata,
    input  wire [1:0]    m_axi_rresp,
    input  wire          m_axi_rlast,
    input  wire          m_axi_rvalid,
    output wire          m_axi_rready,

    // write address
    output wire [3:0]    m_axi_awid,
    output wire [39:0]   m_axi_awaddr,
    output wire [7:0]    m_axi_awlen,
    output wire [2:0]    m_axi_awsize,
    output wire [1:0]    m_axi_awburst,
    output wire          m_axi_awvalid,
    input  wire          m_axi_awready,

    // write data
    output wire [255:0]  m_axi_wdata,
    output wire [31:0]   m_axi_wstrb,
    output wire          m_axi_wlast,
    output wire          m_axi_wvalid,
    input  wire          m_axi_wready,

    // write response
    input  wire [3:0]    m_axi_bid,
    input  wire [1:0]    m_axi_bresp,
    input  wire          m_axi_bvalid,
    output wire          m_axi_bready,

    // partitions
    input  wire [7:0]    tr_valid,
    output wire [7:0]    tr_ready,
    input  wire [7:0]    tr_write,
    input  wire [223:0]  tr_addr,
    output wire [7:0]    tr_done,
    output wire [7:0]    ld_valid,
    output wire [255:0]  ld_data,
    output wire          ld_last,
    input  wire [7:0]    wb_valid,
    output wire [7:0]    wb_ready_next,
    input  wire [255:0]  wb_west_data,
    input  wire [255:0]  wb_east_data,
    input  wire [7:0]    wb_last,

    // events and state
    output wire          ev_write_done,
    output wire          ev_error,
    output wire          busy
);

    integer req_index;
    integer beat_index;
    integer copy_index;

    // ======================================================================
    // Round-robin arbitration helpers
    // ======================================================================

    function automatic [7:0] lowest_one;
        input [7:0] bits;
        lowest_one = bits & (~bits + 8'd1);
    endfunction

    // first request above the last grant, else the lowest request
    function automatic [7:0] round_robin;
        input [7:0] request;
        input [7:0] last_grant;
        reg   [7:0] above;
        begin
            above = request & ~((last_grant << 1) - 8'd1);
            round_robin = (above != 8'd0) ? lowest_one(above) : lowest_one(request);
        end
    endfunction

    function automatic [2:0] encode;
        input [7:0] onehot;
        encode = {|(onehot & 8'hF0), |(onehot & 8'hCC), |(onehot & 8'hAA)};
    endfunction

    function automatic [27:0] select_addr;
        input [7:0]   onehot;
        input [223:0] addr;
        integer k;
        begin
            select_addr = 28'd0;
            for (k = 0; k < 8; k = k + 1)
                select_addr = select_addr | (addr[28*k +: 28] & {28{onehot[k]}});
        end
    endfunction

    // ======================================================================
    // Tile request capture
    // ======================================================================

    reg [7:0]   req_valid_q;
    reg [7:0]   req_write_q;
    reg [223:0] req_addr_q;

    wire [7:0] ar_grant;
    wire [7:0] aw_grant;
    wire [7:0] req_take = tr_valid & ~req_valid_q;

    always @(posedge clk)
        if (!rst_n)
            req_valid_q <= 8'd0;
        else
            req_valid_q <= (req_valid_q & ~ar_grant & ~aw_grant) | req_take;

    always @(posedge clk)
        for (req_index = 0; req_index < 8; req_index = req_index + 1)
            if (req_take[req_index]) begin
                req_write_q[req_index]         <= tr_write[req_index];
                req_addr_q[28*req_index +: 28] <= tr_addr[28*req_index +: 28];
            end

    // ======================================================================
    // Read and write address issue
    // ======================================================================

    reg        port_ar_valid_q;
    reg [3:0]  port_ar_id_q;
    reg [27:0] port_ar_addr_q;
    reg [7:0]  ar_last_q;
    reg        port_aw_valid_q;
    reg [3:0]  port_aw_id_q;
    reg [27:0] port_aw_addr_q;
    reg [7:0]  aw_last_q;

    // The address registers are refilled only when empty, so the ready
    // inputs reach just the valid flops.
    assign ar_grant = port_ar_valid_q ? 8'd0 : round_robin(req_valid_q & ~req_write_q, ar_last_q);
    assign aw_grant = port_aw_valid_q ? 8'd0 : round_robin(req_valid_q & req_write_q, aw_last_q);

    always @(posedge clk)
        if (!port_rst_n) begin
            port_ar_valid_q <= 1'b0;
            port_aw_valid_q <= 1'b0;
        end else begin
            port_ar_valid_q <= (|ar_grant) | (port_ar_valid_q & ~m_axi_arready);
            port_aw_valid_q <= (|aw_grant) | (port_aw_valid_q & ~m_axi_awready);
        end

    always @(posedge clk)
        if (!rst_n) begin
            ar_last_q <= 8'h80;
            aw_last_q <= 8'h80;
        end else begin
            if (|ar_grant)
                ar_last_q <= ar_grant;
            if (|aw_grant)
                aw_last_q <= aw_grant;
        end

    // IDs are reset so that no AXI control output is unknown after reset
    always @(posedge clk)
        if (!rst_n) begin
            port_ar_id_q <= 4'd0;
            port_aw_id_q <= 4'd0;
        end else begin
            if (|ar_grant)
                port_ar_id_q <= {1'b0, encode(ar_grant)};
            if (|aw_grant)
                port_aw_id_q <= {1'b0, encode(aw_grant)};
        end

    always @(posedge clk) begin
        if (|ar_grant)
            port_ar_addr_q <= select_addr(ar_grant, req_addr_q);
        if (|aw_grant)
            port_aw_addr_q <= select_addr(aw_grant, req_addr_q);
    end

    // ======================================================================
    // Write order
    // ======================================================================

    // partitions in the order of accepted write addresses
    reg [2:0] order_q [0:7];
    reg [2:0] order_rptr_q;
    reg [2:0] order_wptr_q;
    reg [3:0] order_count_q;

    wire       aw_push    = port_aw_valid_q & m_axi_awready;
    wire       beat_take;
    wire       beat_last;
    wire       order_pop  = beat_take & beat_last;
    wire [3:0] order_count_next = order_count_q + {3'd0, aw_push} - {3'd0, order_pop};
    wire [2:0] order_rptr_next  = order_rptr_q + {2'd0, order_pop};
    wire [2:0] order_head       = order_q[order_rptr_q];
    wire       order_live       = (order_count_q != 4'd0);

    always @(posedge clk)
        if (!rst_n) begin
            order_rptr_q  <= 3'd0;
            order_wptr_q  <= 3'd0;
            order_count_q <= 4'd0;
        end else begin
            order_rptr_q  <= order_rptr_next;
            order_count_q <= order_count_next;
            if (aw_push)
                order_wptr_q <= order_wptr_q + 3'd1;
        end

    always @(posedge clk)
        if (aw_push)
            order_q[order_wptr_q] <= port_aw_id_q[2:0];

    // ======================================================================
    // Write data
    // ======================================================================

    // Three beat entries used in turn. The wb_ready copies are loaded from
    // registered state only, so a beat can still arrive in the cycle after
    // the entries run short, and the third entry takes it. m_axi_wready
    // reaches only the entry flags and the read pointer, not the 256 data
    // enables, because it arrives late from L2 and the data flops span the
    // north strip. The one-hot read pointer has one copy for each 32-bit
    // lane of m_axi_wdata.
    reg [2:0]   w_valid_q;
    reg [2:0]   w_last_q;
    reg [255:0] w_data0_q;
    reg [255:0] w_data1_q;
    reg [255:0] w_data2_q;
    reg [2:0]   w_wptr_q;
    (* keep *)
    reg [23:0]  w_rptr_q;
    reg [7:0]   wb_ready_q;

    // The partitions' data arrive gathered by the copies of wb_ready_q in
    // the column gathers, one bus from each half of the die.
    wire [255:0] beat_data = wb_west_data | wb_east_data;

    assign beat_take = |(wb_valid & wb_ready_q);
    assign beat_last = |(wb_valid & wb_ready_q & wb_last);

    wire [2:0] w_rptr       = w_rptr_q[2:0];
    wire       w_head       = |(w_rptr & w_valid_q);
    wire       w_pop        = w_head & m_axi_wready;
    wire [2:0] w_pop_mask   = w_rptr & {3{w_pop}};
    wire [2:0] w_push_mask  = w_wptr_q & {3{beat_take}};
    wire [2:0] w_valid_next = (w_valid_q & ~w_pop_mask) | w_push_mask;

    // Entries held next cycle at most, if a beat is taken now and none leaves
    wire [1:0] w_count = {1'b0, w_valid_q[0]} + {1'b0, w_valid_q[1]} + {1'b0, w_valid_q[2]};
    wire       w_room  = ({1'b0, w_count} + {2'd0, |wb_ready_q}) < 3'd3;

    always @(posedge clk)
        if (!port_rst_n) begin
            w_valid_q <= 3'b000;
            w_last_q  <= 3'b000;
            w_wptr_q  <= 3'b001;
        end else begin
            w_valid_q <= w_valid_next;
            if (w_push_mask[0])
                w_last_q[0] <= beat_last;
            if (w_push_mask[1])
                w_last_q[1] <= beat_last;
            if (w_push_mask[2])
                w_last_q[2] <= beat_last;
            if (beat_take)
                w_wptr_q <= {w_wptr_q[1:0], w_wptr_q[2]};
        end

    // The read pointer copies take the registered north reset, not the
    // raw pin: rst_n from the corner pin to the 24 copies across the north
    // strip missed setup by 37 ps (top-12). The entry flags clear on the
    // pin's first edge, so no entry pops while the copies wait the two
    // cycles of the reset pipeline, and both resets end on the same edge.
    always @(posedge clk)
        if (!rst_n)
            w_rptr_q <= {8{3'b001}};
        else if (w_pop)
            for (copy_index = 0; copy_index < 8; copy_index = copy_index + 1)
                w_rptr_q[3*copy_index +: 3] <= {w_rptr_q[3*copy_index +: 2], w_rptr_q[3*copy_index + 2]};

    // Each column gather keeps a copy of wb_ready_q next to the partitions'
    // pins. The partitions' wb_valid arrives too late to reach the copies
    // through the order logic in the same cycle, so the next value comes
    // from registered state, and a copy clears itself on its partition's
    // last beat. The next burst then starts one cycle later.
    assign wb_ready_next = (8'd1 << order_head) & {8{rst_n & order_live & w_room}};

    always @(posedge clk)
        wb_ready_q <= wb_ready_next & ~(wb_ready_q & wb_valid & wb_last);

    always @(posedge clk) begin
        if (w_push_mask[0])
            w_data0_q <= beat_data;
        if (w_push_mask[1])
            w_data1_q <= beat_data;
        if (w_push_mask[2])
            w_data2_q <= beat_data;
    end

    reg [255:0] w_data_out;
    always @(*)
        for (beat_index = 0; beat_index < 8; beat_index = beat_index + 1)
            w_data_out[32*beat_index +: 32] = (w_data0_q[32*beat_index +: 32] & {32{w_rptr_q[3*beat_index]}})
                                            | (w_data1_q[32*beat_index +: 32] & {32{w_rptr_q[3*beat_index + 1]}})
                                            | (w_data2_q[32*beat_index +: 32] & {32{w_rptr_q[3*beat_index + 2]}});

    // ======================================================================
    // Read data and write response
    // ======================================================================

    reg         port_r_ready_q;
    reg         port_r_valid_q;
    reg [3:0]   port_r_id_q;
    reg [255:0] port_r_data_q;
    reg [1:0]   port_r_resp_q;
    reg         port_r_last_q;
    reg         port_b_ready_q;
    reg         port_b_valid_q;
    reg [3:0]   port_b_id_q;
    reg [1:0]   port_b_resp_q;

    always @(posedge clk)
        if (!port_rst_n) begin
            port_r_ready_q <= 1'b0;
            port_r_valid_q <= 1'b0;
            port_b_ready_q <= 1'b0;
            port_b_valid_q <= 1'b0;
        end else begin
            port_r_ready_q <= 1'b1;
            port_r_valid_q <= m_axi_rvalid & port_r_ready_q;
            port_b_ready_q <= 1'b1;
            port_b_valid_q <= m_axi_bvalid & port_b_ready_q;
        end

    always @(posedge clk) begin
        port_r_id_q   <= m_axi_rid;
        port_r_data_q <= m_axi_rdata;
        port_r_resp_q <= m_axi_rresp;
        port_r_last_q <= m_axi_rlast;
        port_b_id_q   <= m_axi_bid;
        port_b_resp_q <= m_axi_bresp;
    end

    // ======================================================================
    // Outputs
    // ======================================================================

    assign m_axi_arid    = port_ar_id_q;
    assign m_axi_araddr  = {port_ar_addr_q, 12'd0};
    assign m_axi_arlen   = 8'd127;
    assign m_axi_arsize  = 3'd5;
    assign m_axi_arburst = 2'd1;
    assign m_axi_arvalid = port_ar_valid_q;
    assign m_axi_rready  = port_r_ready_q;
    assign m_axi_awid    = port_aw_id_q;
    assign m_axi_awaddr  = {port_aw_addr_q, 12'd0};
    assign m_axi_awlen   = 8'd127;
    assign m_axi_awsize  = 3'd5;
    assign m_axi_awburst = 2'd1;
    assign m_axi_awvalid = port_aw_valid_q;
    assign m_axi_wdata   = w_data_out;
    assign m_axi_wstrb   = 32'hFFFF_FFFF;
    assign m_axi_wlast   = |(w_rptr & w_last_q);
    assign m_axi_wvalid  = w_head;
    assign m_axi_bready  = port_b_ready_q;

    assign tr_ready = ~req_valid_q;
    assign tr_done  = (8'd1 << port_b_id_q[2:0]) & {8{port_b_valid_q & ~port_b_id_q[3]}};
    assign ld_valid = (8'd1 << port_r_id_q[2:0]) & {8{port_r_valid_q & ~port_r_id_q[3]}};
    assign ld_data  = port_r_data_q;
    assign ld_last  = port_r_last_q;

    assign ev_write_done = port_b_valid_q;
    assign ev_error      = (port_r_valid_q & (port_r_resp_q != 2'd0)) | (port_b_valid_q & (port_b_resp_q != 2'd0));
    assign busy          = (|req_valid_q) | port_ar_valid_q | port_aw_valid_q | (order_count_q != 4'd0)
                         | (|w_valid_q);

endmodule
