// ==========================================================================
// rast_falloff.v : quad issue, falloff lookup and coverage scaling
// ==========================================================================

module rast_falloff #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,

    // Quad FIFO head
    input  wire               quad_valid,
    input  wire [65:0]        quad,
    output wire               quad_pop,

    // Tile-buffer read of the issued quad
    output wire [3:0]         read_enable,
    output wire               read_slot,
    output wire [6:0]         read_word,

    // Key of the quad whose read data arrives this cycle
    output reg                f1_valid,
    output reg                f1_slot,
    output reg  [3:0]         f1_qx,
    output reg  [3:0]         f1_qy,
    output reg  [3:0]         f1_mask,

    // Quad entering the blend stage
    output reg                op_valid,
    output reg                op_slot,
    output reg  [3:0]         op_qx,
    output reg  [3:0]         op_qy,
    output reg  [3:0]         op_mask,
    output reg  [LANES-1:0]   op_lane_valid,
    output reg  [2*LANES-1:0] op_lane_pos,
    output reg  [8*LANES-1:0] op_lane_k,
    output reg  [23:0]        op_rgb,
    output reg                op_quad_last,
    output reg  [2:0]         op_reblend,

    output wire               busy
);

    // ======================================================================
    // FIFO head fields
    // ======================================================================
    wire        head_table  = quad[65];
    wire        head_slot   = quad[64];
    wire [3:0]  head_qy     = quad[63:60];
    wire [3:0]  head_qx     = quad[59:56];
    wire [3:0]  head_mask   = quad[55:52];
    wire [19:0] head_index  = quad[51:32];
    wire [31:0] head_colour = quad[31:0];

    // ======================================================================
    // Lane assignment: positions in ascending order, LANES per cycle
    // ======================================================================
    reg  [3:0]         done_mask;
    wire [3:0]         remaining = head_mask & ~done_mask;
    wire [3:0]         served;
    wire [LANES-1:0]   lane_valid;
    wire [2*LANES-1:0] lane_pos;

    genvar l;
    generate
        if (LANES >= 4) begin : g_direct
            assign served = remaining;
            for (l = 0; l < 4; l = l + 1) begin : g_lane
                assign lane_valid[l]      = remaining[l];
                assign lane_pos[2*l +: 2] = l;
            end
        end else begin : g_packed
            localparam [2:0] COUNT = LANES[2:0];
            wire [1:0] rank [0:3];
            assign rank[0] = 2'd0;
            assign rank[1] = {1'b0, remaining[0]};
            assign rank[2] = {1'b0, remaining[0]} + {1'b0, remaining[1]};
            assign rank[3] = {1'b0, remaining[0]} + {1'b0, remaining[1]} + {1'b0, remaining[2]};
            genvar p;
            for (p = 0; p < 4; p = p + 1) begin : g_pos
                assign served[p] = remaining[p] && ({1'b0, rank[p]} < COUNT);
            end
            for (l = 0; l < LANES; l = l + 1) begin : g_lane
                wire [3:0] hit;
                for (p = 0; p < 4; p = p + 1) begin : g_hit
                    assign hit[p] = remaining[p] && ({1'b0, rank[p]} == l);
                end
                assign lane_valid[l]      = |hit;
                assign lane_pos[2*l +: 2] = hit[3] ? 2'd3 : hit[2] ? 2'd2 : hit[1] ? 2'd1 : 2'd0;
            end
        end
    endgenerate

    wire last_beat = ((remaining & ~served) == 4'd0);

    // ======================================================================
    // Issue with the re-blend hazard check
    // ======================================================================
    reg         e_valid;
    reg         e_slot;
    reg  [3:0]  e_qx;
    reg  [3:0]  e_qy;
    reg  [3:0]  e_mask;

    // A sample written by either of the two previous quads is not issued yet,
    // so the earlier result can be forwarded from the write stage
    wire hazard_e  = e_valid && (e_slot == head_slot) && (e_qx == head_qx) &&
                     (e_qy == head_qy) && ((e_mask & served) != 4'd0);
    wire hazard_f1 = f1_valid && (f1_slot == head_slot) && (f1_qx == head_qx) &&
                     (f1_qy == head_qy) && ((f1_mask & served) != 4'd0);
    wire hazard    = hazard_e || hazard_f1;
    wire hazard_latest = e_valid ? hazard_e : hazard_f1;

    wire head_quad   = quad_valid && !head_table;
    wire issue       = head_quad && !hazard;
    wire apply_table = quad_valid && head_table;

    assign quad_pop = apply_table || (issue && last_beat);

    reg [2:0] gap;
    reg       waited;

    always @(posedge clk)
        if (!rst_n) begin
            done_mask <= 4'd0;
            gap       <= 3'd7;
            waited    <= 1'b0;
        end else begin
            if (issue)
                done_mask <= last_beat ? 4'd0 : (done_mask | served);
            if (issue)
                gap <= 3'd1;
            else if (gap != 3'd7)
                gap <= gap + 3'd1;
            if (issue)
                waited <= 1'b0;
            else if (head_quad && hazard_latest)
                waited <= 1'b1;
        end

    // ======================================================================
    // Falloff table
    // ======================================================================
    reg [7:0] falloff [0:31];

    wire [2:0] table_word   = head_qx[2:0];
    wire [3:0] table_enable = {head_qy[2:0], head_qx[3]};
    wire [7:0] word_hit     = 8'd1 << table_word;

    genvar t;
    generate
        for (t = 0; t < 32; t = t + 1) begin : g_table
            always @(posedge clk)
                if (!rst_n)
                    falloff[t] <= 8'hFF;
                else if (apply_table && word_hit[t / 4] && table_enable[t % 4])
                    falloff[t] <= head_colour[8 * (t % 4) +: 8];
        end
    endgenerate

    // ======================================================================
    // Issue register with coverage
    // ======================================================================
    reg  [LANES-1:0]   e_lane_valid;
    reg  [2*LANES-1:0] e_lane_pos;
    reg  [8*LANES-1:0] e_lane_cov;
    reg  [31:0]        e_colour;
    reg                e_quad_last;
    reg  [2:0]         e_reblend;

    wire [8*LANES-1:0] lane_cov;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lookup
            wire [1:0] pos   = lane_pos[2*l +: 2];
            wire [4:0] index = head_index[5*pos +: 5];
            assign lane_cov[8*l +: 8] = falloff[index];
        end
    endgenerate

    always @(posedge clk)
        if (!rst_n)
            e_valid <= 1'b0;
        else
            e_valid <= issue;

    always @(posedge clk)
        if (issue) begin
            e_slot       <= head_slot;
            e_qx         <= head_qx;
            e_qy         <= head_qy;
            e_mask       <= served;
            e_lane_valid <= lane_valid;
            e_lane_pos   <= lane_pos;
            e_lane_cov   <= lane_cov;
            e_colour     <= head_colour;
            e_quad_last  <= last_beat;
            e_reblend    <= waited ? gap : 3'd0;
        end

    assign read_enable = e_valid ? e_mask : 4'd0;
    assign read_slot   = e_slot;
    assign read_word   = {e_qy, e_qx[3:1]};

    // ======================================================================
    // k = div255(A * cov): partial products, then sum and division
    // ======================================================================
    reg  [LANES-1:0]    f1_lane_valid;
    reg  [2*LANES-1:0]  f1_lane_pos;
    reg  [12*LANES-1:0] f1_low;
    reg  [12*LANES-1:0] f1_high;
    reg  [23:0]         f1_rgb;
    reg                 f1_quad_last;
    reg  [2:0]          f1_reblend;

    wire [7:0] alpha = e_colour[31:24];

    always @(posedge clk)
        if (!rst_n)
            f1_valid <= 1'b0;
        else
            f1_valid <= e_valid;

    integer i;
    always @(posedge clk)
        if (e_valid) begin
            f1_slot       <= e_slot;
            f1_qx         <= e_qx;
            f1_qy         <= e_qy;
            f1_mask       <= e_mask;
            f1_lane_valid <= e_lane_valid;
            f1_lane_pos   <= e_lane_pos;
            f1_rgb        <= e_colour[23:0];
            f1_quad_last  <= e_quad_last;
            f1_reblend    <= e_reblend;
            for (i = 0; i < LANES; i = i + 1) begin
                f1_low[12*i +: 12]  <= {4'd0, alpha} * {8'd0, e_lane_cov[8*i +: 4]};
                f1_high[12*i +: 12] <= {4'd0, alpha} * {8'd0, e_lane_cov[8*i+4 +: 4]};
            end
        end

    wire [8*LANES-1:0] lane_k;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_k
            wire [15:0] biased = {4'd0, f1_low[12*l +: 12]} + {f1_high[12*l +: 12], 4'd0} + 16'd128;
            wire        carry  = ({1'b0, biased[7:0]} + {1'b0, biased[15:8]}) > 9'd255;
            assign lane_k[8*l +: 8] = biased[15:8] + {7'd0, carry};
        end
    endgenerate

    always @(posedge clk)
        if (!rst_n)
            op_valid <= 1'b0;
        else
            op_valid <= f1_valid;

    always @(posedge clk)
        if (f1_valid) begin
            op_slot       <= f1_slot;
            op_qx         <= f1_qx;
            op_qy         <= f1_qy;
            op_mask       <= f1_mask;
            op_lane_valid <= f1_lane_valid;
            op_lane_pos   <= f1_lane_pos;
            op_lane_k     <= lane_k;
            op_rgb        <= f1_rgb;
            op_quad_last  <= f1_quad_last;
            op_reblend    <= f1_reblend;
        end

    assign busy = e_valid || f1_valid || op_valid;

endmodule
