// ==========================================================================
// rast_slot_ctrl.v : tile slot residency and tile requests
// ==========================================================================

module rast_slot_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  part_id,

    // Jobs from the stepper
    input  wire        job_valid,
    input  wire [1:0]  job_type,
    input  wire [39:0] job_data,
    input  wire        dispatch_valid,
    input  wire        dispatch_slot,
    input  wire        blend_write,
    input  wire        blend_write_slot,

    // Transfer engines
    input  wire        load_busy,
    input  wire        load_done,
    input  wire        load_slot,
    input  wire        back_read_done,
    input  wire        back_idle,
    output reg         start_load,
    output reg         start_back,
    output reg         start_slot,

    // Tile requests
    output reg         tr_valid,
    input  wire        tr_ready,
    output reg         tr_write,
    output reg  [27:0] tr_addr,
    input  wire        tr_done,

    // Slot state
    output reg  [1:0]  slot_valid,
    output reg  [1:0]  slot_ready,
    output wire [11:0] slot_tile_a,
    output wire [11:0] slot_tile_b,
    output wire        idle,
    output reg         st_flush_done,
    output wire        busy,

    // Configuration change across the partitions: cfg_done toggles once this
    // partition's write-backs under the old configuration have their
    // responses, and the new configuration applies when cfg_go equals it
    output reg         cfg_done,
    input  wire        cfg_go
);

    localparam JOB_MARKER = 2'd0;
    localparam JOB_FLUSH  = 2'd1;
    localparam JOB_CONFIG = 2'd2;

    localparam S_IDLE     = 4'd0;
    localparam S_OP       = 4'd1;
    localparam S_WB_WAIT  = 4'd2;
    localparam S_WB_REQ   = 4'd3;
    localparam S_WB_READ  = 4'd4;
    localparam S_ADDR1    = 4'd5;
    localparam S_ADDR2    = 4'd6;
    localparam S_LD_WAIT  = 4'd7;
    localparam S_LD_REQ   = 4'd8;
    localparam S_NEXT     = 4'd9;
    localparam S_FL_LOADS = 4'd10;
    localparam S_FL_END   = 4'd11;
    localparam S_CFG_WAIT = 4'd12;

    localparam MODE_OPS    = 2'd0;
    localparam MODE_FLUSH  = 2'd1;
    localparam MODE_CONFIG = 2'd2;

    // ======================================================================
    // Configuration copy
    // ======================================================================
    reg [27:0] base;
    reg [5:0]  width_m1;
    reg [5:0]  height_m1;
    reg [39:0] new_config;

    // ======================================================================
    // Slots
    // ======================================================================
    reg [11:0] tile  [0:1];
    reg [27:0] addr  [0:1];
    reg [1:0]  dirty;
    reg [1:0]  claimed;
    reg        recent;

    assign slot_tile_a = tile[0];
    assign slot_tile_b = tile[1];

    // ======================================================================
    // Slot choice for a marker
    // ======================================================================
    wire [9:0]  t_x    = {job_data[7:0], part_id[1:0]};
    wire [8:0]  t_y    = {job_data[15:8], part_id[2]};
    wire [9:0]  n_x    = {job_data[23:16], part_id[1:0]};
    wire [8:0]  n_y    = {job_data[31:24], part_id[2]};
    wire        t_ok   = (t_x <= {4'd0, width_m1}) && (t_y <= {3'd0, height_m1});
    wire        n_ok   = !job_data[32] && (n_x <= {4'd0, width_m1}) && (n_y <= {3'd0, height_m1});
    wire [11:0] t_tile = {t_y[5:0], t_x[5:0]};
    wire [11:0] n_tile = {n_y[5:0], n_x[5:0]};

    wire [1:0]  hold_t = {slot_valid[1] && (tile[1] == t_tile), slot_valid[0] && (tile[0] == t_tile)};
    wire [1:0]  hold_n = {2{n_ok}} &
                         {slot_valid[1] && (tile[1] == n_tile), slot_valid[0] && (tile[0] == n_tile)};

    // Invalid slot first, else the one rendered least recently
    wire        victim = !slot_valid[0] ? 1'b0 : !slot_valid[1] ? 1'b1 : !recent;

    wire        render = hold_t[0] ? 1'b0 : hold_t[1] ? 1'b1 :
                         hold_n[0] ? 1'b1 : hold_n[1] ? 1'b0 : victim;
    wire        render_load = (hold_t == 2'b00);
    wire        other_evict = !hold_n[!render];
    wire        other_load  = n_ok && (n_tile != t_tile);
    wire        lone_load   = n_ok && (hold_n == 2'b00);

    // ======================================================================
    // Sequencer
    // ======================================================================
    reg [3:0]  state;
    reg [1:0]  mode;
    reg        op_index;
    reg [1:0]  op_valid;
    reg [1:0]  op_load;
    reg        op_slot [0:1];
    reg [11:0] op_tile [0:1];
    reg [11:0] offset;
    reg [27:0] new_addr;
    reg        write_pending;
    reg [27:0] write_addr;
    reg        done_q;

    wire        cur_slot = op_slot[op_index];
    wire [11:0] cur_tile = op_tile[op_index];
    wire        handshake = tr_valid && tr_ready;

    assign idle = (state == S_IDLE);
    assign busy = !idle || write_pending;

    always @(posedge clk)
        if (!rst_n)
            done_q <= 1'b0;
        else
            done_q <= tr_done;

    always @(posedge clk)
        if (!rst_n) begin
            state         <= S_IDLE;
            mode          <= MODE_OPS;
            op_index      <= 1'b0;
            op_valid      <= 2'b00;
            op_load       <= 2'b00;
            slot_valid    <= 2'b00;
            slot_ready    <= 2'b00;
            dirty         <= 2'b00;
            claimed       <= 2'b00;
            recent        <= 1'b0;
            write_pending <= 1'b0;
            tr_valid      <= 1'b0;
            tr_write      <= 1'b0;
            start_load    <= 1'b0;
            start_back    <= 1'b0;
            start_slot    <= 1'b0;
            st_flush_done <= 1'b0;
            cfg_done      <= 1'b0;
            base          <= 28'd0;
            width_m1      <= 6'd15;
            height_m1     <= 6'd3;
        end else begin
            start_load    <= 1'b0;
            start_back    <= 1'b0;
            st_flush_done <= 1'b0;

            if (dispatch_valid)
                recent <= dispatch_slot;
            if (blend_write)
                dirty[blend_write_slot] <= 1'b1;
            if (load_done && !claimed[load_slot])
                slot_ready[load_slot] <= 1'b1;
            if (done_q)
                write_pending <= 1'b0;

            case (state)
                S_IDLE:
                    if (job_valid) begin
                        op_index <= 1'b0;
                        case (job_type)
                            JOB_MARKER: begin
                                mode <= MODE_OPS;
                                // The slot not rendering is written back unless it holds N,
                                // and loads N only when N differs from T
                                if (t_ok) begin
                                    op_valid   <= {other_evict, render_load};
                                    op_load    <= {other_load, 1'b1};
                                    op_slot[0] <= render;
                                    op_slot[1] <= !render;
                                    op_tile[0] <= t_tile;
                                    op_tile[1] <= n_tile;
                                    recent     <= render;
                                    if (render_load) begin
                                        claimed[render]    <= 1'b1;
                                        slot_ready[render] <= 1'b0;
                                    end
                                    if (other_evict) begin
                                        claimed[!render]    <= 1'b1;
                                        slot_ready[!render] <= 1'b0;
                                    end
                                end else begin
                                    op_valid   <= {1'b0, lone_load};
                                    op_load    <= 2'b11;
                                    op_slot[0] <= victim;
                                    op_tile[0] <= n_tile;
                                    if (lone_load) begin
                                        claimed[victim]    <= 1'b1;
                                        slot_ready[victim] <= 1'b0;
                                    end
                                end
                                state <= S_OP;
                            end
                            JOB_FLUSH, JOB_CONFIG: begin
                                mode       <= (job_type == JOB_FLUSH) ? MODE_FLUSH : MODE_CONFIG;
                                new_config <= job_data;
                                op_valid   <= 2'b11;
                                op_load    <= 2'b00;
                                op_slot[0] <= 1'b0;
                                op_slot[1] <= 1'b1;
                                claimed    <= 2'b11;
                                slot_ready <= 2'b00;
                                state      <= S_FL_LOADS;
                            end
                            default: begin
                                mode               <= MODE_OPS;
                                op_valid           <= 2'b01;
                                op_load            <= 2'b01;
                                op_slot[0]         <= victim;
                                op_tile[0]         <= job_data[11:0];
                                claimed[victim]    <= 1'b1;
                                slot_ready[victim] <= 1'b0;
                                state              <= S_OP;
                            end
                        endcase
                    end

                S_FL_LOADS:
                    if (!load_busy)
                        state <= S_OP;

                S_OP:
                    if (!op_valid[op_index])
                        state <= S_NEXT;
                    else if (slot_valid[cur_slot] && dirty[cur_slot])
                        state <= S_WB_WAIT;
                    else
                        state <= op_load[op_index] ? S_ADDR1 : S_NEXT;

                // One write outstanding at a time
                S_WB_WAIT:
                    if (!write_pending && back_idle) begin
                        tr_valid <= 1'b1;
                        tr_write <= 1'b1;
                        tr_addr  <= addr[cur_slot];
                        state    <= S_WB_REQ;
                    end

                S_WB_REQ:
                    if (handshake) begin
                        tr_valid      <= 1'b0;
                        start_back    <= 1'b1;
                        start_slot    <= cur_slot;
                        write_pending <= 1'b1;
                        write_addr    <= addr[cur_slot];
                        state         <= S_WB_READ;
                    end

                S_WB_READ:
                    if (back_read_done && !start_back) begin
                        dirty[cur_slot] <= 1'b0;
                        state           <= op_load[op_index] ? S_ADDR1 : S_NEXT;
                    end

                // Tile address = base + ty * Wt + tx
                S_ADDR1: begin
                    offset <= cur_tile[11:6] * width_m1 + {6'd0, cur_tile[11:6]} +
                              {6'd0, cur_tile[5:0]};
                    state  <= S_ADDR2;
                end

                S_ADDR2: begin
                    new_addr <= base + {16'd0, offset};
                    state    <= S_LD_WAIT;
                end

                // No read of a tile whose write-back awaits its response
                S_LD_WAIT:
                    if (!load_busy && !(write_pending && !done_q && (write_addr == new_addr))) begin
                        tile[cur_slot]       <= cur_tile;
                        addr[cur_slot]       <= new_addr;
                        slot_valid[cur_slot] <= 1'b1;
                        slot_ready[cur_slot] <= 1'b0;
                        dirty[cur_slot]      <= 1'b0;
                        tr_valid             <= 1'b1;
                        tr_write             <= 1'b0;
                        tr_addr              <= new_addr;
                        state                <= S_LD_REQ;
                    end

                S_LD_REQ:
                    if (handshake) begin
                        tr_valid          <= 1'b0;
                        start_load        <= 1'b1;
                        start_slot        <= cur_slot;
                        claimed[cur_slot] <= 1'b0;
                        state             <= S_NEXT;
                    end

                // A slot that was only written back can render again
                S_NEXT: begin
                    if ((mode == MODE_OPS) && op_valid[op_index] && !op_load[op_index]) begin
                        claimed[cur_slot]    <= 1'b0;
                        slot_ready[cur_slot] <= slot_valid[cur_slot] &&
                                                !(load_busy && (load_slot == cur_slot));
                    end
                    if (!op_index) begin
                        op_index <= 1'b1;
                        state    <= S_OP;
                    end else begin
                        state <= (mode == MODE_OPS) ? S_IDLE : S_FL_END;
                    end
                end

                S_FL_END:
                    if (!write_pending && back_idle && !start_back) begin
                        slot_valid <= 2'b00;
                        slot_ready <= 2'b00;
                        dirty      <= 2'b00;
                        claimed    <= 2'b00;
                        if (mode == MODE_FLUSH) begin
                            st_flush_done <= 1'b1;
                            state         <= S_IDLE;
                        end else begin
                            cfg_done <= !cfg_done;
                            state    <= S_CFG_WAIT;
                        end
                    end

                // The new base and screen apply only once every partition has
                // its write-backs under the old ones answered, since a tile
                // address under the new configuration may be another
                // partition's under the old
                S_CFG_WAIT:
                    if (cfg_go == cfg_done) begin
                        base      <= new_config[27:0];
                        width_m1  <= new_config[33:28];
                        height_m1 <= new_config[39:34];
                        state     <= S_IDLE;
                    end

                default:
                    state <= S_IDLE;
            endcase
        end

endmodule
