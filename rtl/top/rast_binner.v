// ==========================================================================
// rast_binner.v : tile binning, credits and broadcast issue
// ==========================================================================

module rast_binner (
    input  wire        clk,
    input  wire        rst_n,

    // setup
    output wire        advance,
    input  wire        setup_in_valid,
    input  wire        out_valid,
    input  wire        out_drop,
    input  wire        out_empty,
    input  wire [97:0] out_item,
    input  wire [12:0] out_px_min,
    input  wire [12:0] out_px_max,
    input  wire [12:0] out_py_min,
    input  wire [12:0] out_py_max,

    // partitions
    input  wire [7:0]  part_ready,
    output wire [7:0]  bcast_valid,
    output wire [97:0] bcast_item,

    // events and state
    output wire        ev_dropped,
    output wire        ev_culled,
    output wire        busy
);

    localparam [2:0] TYPE_POINT  = 3'd0;
    localparam [2:0] TYPE_MARKER = 3'd1;
    localparam [2:0] TYPE_FLUSH  = 3'd3;
    localparam [2:0] TYPE_CONFIG = 3'd4;

    // ======================================================================
    // Skid queue behind setup
    // ======================================================================

    // Setup advances on a registered flag, so two entries catch the items
    // already committed when the broadcast stalls.
    reg         advance_q;
    reg [6:0]   setup_occupancy_q;
    reg [1:0]   fifo_count_q;
    reg         fifo_rptr_q;
    reg         fifo_wptr_q;
    reg [1:0]   fifo_drop_q;
    reg [1:0]   fifo_empty_q;
    reg [97:0]  fifo_item0_q;
    reg [97:0]  fifo_item1_q;
    reg [31:0]  fifo_tiles0_q;
    reg [31:0]  fifo_tiles1_q;

    wire [31:0] setup_tiles = {out_py_max[12:5], out_py_min[12:5], out_px_max[12:5], out_px_min[12:5]};

    wire        direct_valid = advance_q & out_valid;
    wire        from_fifo    = (fifo_count_q != 2'd0);
    wire        head_valid   = from_fifo | direct_valid;
    wire        head_drop    = from_fifo ? fifo_drop_q[fifo_rptr_q]  : out_drop;
    wire        head_empty   = from_fifo ? fifo_empty_q[fifo_rptr_q] : out_empty;
    wire [97:0] fifo_item    = fifo_rptr_q ? fifo_item1_q  : fifo_item0_q;
    wire [31:0] fifo_tiles   = fifo_rptr_q ? fifo_tiles1_q : fifo_tiles0_q;
    wire [97:0] head_item    = from_fifo ? fifo_item  : out_item;
    wire [31:0] head_tiles   = from_fifo ? fifo_tiles : setup_tiles;

    wire        consume;
    wire        push = direct_valid & (from_fifo | ~consume);
    wire        pop  = from_fifo & consume;
    wire [1:0]  fifo_count_next = fifo_count_q + {1'b0, push} - {1'b0, pop};

    always @(posedge clk)
        if (!rst_n) begin
            advance_q         <= 1'b1;
            setup_occupancy_q <= 7'd0;
            fifo_count_q      <= 2'd0;
            fifo_rptr_q       <= 1'b0;
            fifo_wptr_q       <= 1'b0;
        end else begin
            advance_q    <= (fifo_count_next != 2'd2);
            fifo_count_q <= fifo_count_next;
            if (advance_q)
                setup_occupancy_q <= {setup_occupancy_q[5:0], setup_in_valid};
            if (push)
                fifo_wptr_q <= ~fifo_wptr_q;
            if (pop)
                fifo_rptr_q <= ~fifo_rptr_q;
        end

    // The free entry is written on every advance, pushed or not.
    always @(posedge clk) begin
        if (advance_q && !fifo_wptr_q) begin
            fifo_drop_q[0]  <= out_drop;
            fifo_empty_q[0] <= out_empty;
            fifo_item0_q    <= out_item;
            fifo_tiles0_q   <= setup_tiles;
        end
        if (advance_q && fifo_wptr_q) begin
            fifo_drop_q[1]  <= out_drop;
            fifo_empty_q[1] <= out_empty;
            fifo_item1_q    <= out_item;
            fifo_tiles1_q   <= setup_tiles;
        end
    end

    // ======================================================================
    // Screen and group clip
    // ======================================================================

    reg [5:0] screen_w_q;
    reg [5:0] screen_h_q;
    reg [6:0] clip_x_lo_q;
    reg [5:0] clip_x_hi_q;
    reg [6:0] clip_y_lo_q;
    reg [5:0] clip_y_hi_q;

    wire [2:0] head_type = head_item[97:95];
    wire       is_point  = (head_type == TYPE_POINT);
    wire       is_marker = (head_type == TYPE_MARKER);
    wire       is_config = (head_type == TYPE_CONFIG);
    wire       is_flush  = (head_type == TYPE_FLUSH);

    // group bounds of a marker, saturated where they leave the screen range
    wire [7:0] group_x   = head_item[7:0];
    wire [7:0] group_y   = head_item[15:8];
    wire [9:0] group_x0  = {group_x, 2'b00};
    wire [9:0] group_x1  = {group_x, 2'b11};
    wire [8:0] group_y0  = {group_y, 1'b0};
    wire [8:0] group_y1  = {group_y, 1'b1};
    wire [6:0] marker_x_lo = (group_x0 > 10'd64) ? 7'd64 : group_x0[6:0];
    wire [5:0] marker_x_hi = (group_x1 > {4'd0, screen_w_q}) ? screen_w_q : group_x1[5:0];
    wire [6:0] marker_y_lo = (group_y0 > 9'd64) ? 7'd64 : group_y0[6:0];
    wire [5:0] marker_y_hi = (group_y1 > {3'd0, screen_h_q}) ? screen_h_q : group_y1[5:0];

    wire [5:0] config_w = head_item[33:28];
    wire [5:0] config_h = head_item[39:34];

    always @(posedge clk)
        if (!rst_n) begin
            screen_w_q  <= 6'd15;
            screen_h_q  <= 6'd3;
            clip_x_lo_q <= 7'd0;
            clip_x_hi_q <= 6'd15;
            clip_y_lo_q <= 7'd0;
            clip_y_hi_q <= 6'd3;
        end else if (consume) begin
            if (is_marker) begin
                clip_x_lo_q <= marker_x_lo;
                clip_x_hi_q <= marker_x_hi;
                clip_y_lo_q <= marker_y_lo;
                clip_y_hi_q <= marker_y_hi;
            end else if (is_config) begin
                    screen_w_q  <= config_w;
                screen_h_q  <= config_h;
                clip_x_lo_q <= 7'd0;
                clip_x_hi_q <= config_w;
                clip_y_lo_q <= 7'd0;
                clip_y_hi_q <= config_h;
            end else if (is_flush) begin
                    clip_x_lo_q <= 7'd0;
                clip_x_hi_q <= screen_w_q;
                clip_y_lo_q <= 7'd0;
                clip_y_hi_q <= screen_h_q;
            end
        end

    // ======================================================================
    // Target partitions
    // ======================================================================

    wire signed [8:0] tile_x0 = {head_tiles[7],  head_tiles[7:0]};
    wire signed [8:0] tile_x1 = {head_tiles[15], head_tiles[15:8]};
    wire signed [8:0] tile_y0 = {head_tiles[23], head_tiles[23:16]};
    wire signed [8:0] tile_y1 = {head_tiles[31], head_tiles[31:24]};

    wire signed [8:0] x_lo = {2'b00, clip_x_lo_q};
    wire signed [8:0] x_hi = {3'b000, clip_x_hi_q};
    wire signed [8:0] y_lo = {2'b00, clip_y_lo_q};
    wire signed [8:0] y_hi = {3'b000, clip_y_hi_q};

    wire in_x0 = (tile_x0 >= x_lo) & (tile_x0 <= x_hi);
    wire in_x1 = (tile_x1 >= x_lo) & (tile_x1 <= x_hi);
    wire in_y0 = (tile_y0 >= y_lo) & (tile_y0 <= y_hi);
    wire in_y1 = (tile_y1 >= y_lo) & (tile_y1 <= y_hi);

    wire [7:0] part_00 = 8'd1 << {tile_y0[0], tile_x0[1:0]};
    wire [7:0] part_10 = 8'd1 << {tile_y0[0], tile_x1[1:0]};
    wire [7:0] part_01 = 8'd1 << {tile_y1[0], tile_x0[1:0]};
    wire [7:0] part_11 = 8'd1 << {tile_y1[0], tile_x1[1:0]};

    wire [7:0] tile_mask = (part_00 & {8{in_x0 & in_y0}})
                         | (part_10 & {8{in_x1 & in_y0}})
                         | (part_01 & {8{in_x0 & in_y1}})
                         | (part_11 & {8{in_x1 & in_y1}});

    wire       point_live = ~head_drop & ~head_empty;
    wire [7:0] targets    = is_point ? (tile_mask & {8{point_live}}) : 8'hFF;

    // ======================================================================
    // Credits
    // ======================================================================

    reg [7:0] credit_return_q;
    wire [7:0] credit_avail;
    wire [7:0] credit_full;

    wire       stall = |(targets & ~credit_avail);
    assign     consume = head_valid & ~stall;
    wire [7:0] send = targets & {8{consume}};

    always @(posedge clk)
        if (!rst_n)
            credit_return_q <= 8'd0;
        else
            credit_return_q <= part_ready;

    // one counter per partition, with registered flags for the stall path
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_credit
            reg [4:0] credit_q;
            reg       avail_q;
            reg       full_q;

            always @(posedge clk)
                if (!rst_n) begin
                    credit_q <= 5'd16;
                    avail_q  <= 1'b1;
                    full_q   <= 1'b1;
                end else begin
                    case ({credit_return_q[g], send[g]})
                        2'b10: begin
                            credit_q <= credit_q + 5'd1;
                            avail_q  <= 1'b1;
                            full_q   <= (credit_q == 5'd15);
                        end
                        2'b01: begin
                            credit_q <= credit_q - 5'd1;
                            avail_q  <= (credit_q > 5'd1);
                            full_q   <= 1'b0;
                        end
                        default: begin
                            avail_q  <= (credit_q != 5'd0);
                            full_q   <= (credit_q == 5'd16);
                        end
                    endcase
                end

            assign credit_avail[g] = avail_q;
            assign credit_full[g]  = full_q;
        end
    endgenerate

    // ======================================================================
    // Broadcast issue
    // ======================================================================

    // A marker whose whole next group lies off the screen has no next tile
    // in any partition.
    wire       next_off = (head_item[23:16] > {4'd0, screen_w_q[5:2]})
                        | (head_item[31:24] > {3'd0, screen_h_q[5:1]});
    wire [97:0] issue_item = {head_item[97:33], head_item[32] | (is_marker & next_off), head_item[31:0]};

    reg [7:0]  bcast_valid_q;
    reg [97:0] bcast_item_q;
    reg        ev_dropped_q;
    reg        ev_culled_q;

    always @(posedge clk)
        if (!rst_n) begin
            bcast_valid_q <= 8'd0;
            ev_dropped_q  <= 1'b0;
            ev_culled_q   <= 1'b0;
        end else begin
            bcast_valid_q <= send;
            ev_dropped_q  <= consume & is_point & head_drop;
            ev_culled_q   <= consume & is_point & ~head_drop & (head_empty | (tile_mask == 8'd0));
        end

    always @(posedge clk)
        bcast_item_q <= issue_item;

    assign advance     = advance_q;
    assign bcast_valid = bcast_valid_q;
    assign bcast_item  = bcast_item_q;
    assign ev_dropped  = ev_dropped_q;
    assign ev_culled   = ev_culled_q;
    assign busy        = (|setup_occupancy_q) | from_fifo | (|bcast_valid_q) | ~(&credit_full);

endmodule
