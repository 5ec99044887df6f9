// ==========================================================================
// rast_blend.v : blend lanes, sample scoreboard and forwarding
// ==========================================================================

module rast_blend #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,

    // Quad whose read data arrives this cycle
    input  wire               f1_valid,
    input  wire               f1_slot,
    input  wire [3:0]         f1_qx,
    input  wire [3:0]         f1_qy,
    input  wire [3:0]         f1_mask,
    input  wire [511:0]       read_data,

    // Quad entering the blend stage
    input  wire               op_valid,
    input  wire               op_slot,
    input  wire [3:0]         op_qx,
    input  wire [3:0]         op_qy,
    input  wire [3:0]         op_mask,
    input  wire [LANES-1:0]   op_lane_valid,
    input  wire [2*LANES-1:0] op_lane_pos,
    input  wire [8*LANES-1:0] op_lane_k,
    input  wire [23:0]        op_rgb,
    input  wire               op_quad_last,

    // Tile-buffer write
    output wire [3:0]         write_enable,
    output wire               write_slot,
    output wire [6:0]         write_word,
    output wire               write_half,
    output wire [127:0]       write_data,

    output reg                st_quads,
    output reg  [2:0]         st_samples,
    output wire               busy
);

    // ======================================================================
    // Control pipeline
    // ======================================================================
    reg                b1_valid;
    reg                b1_slot;
    reg  [3:0]         b1_qx;
    reg  [3:0]         b1_qy;
    reg  [3:0]         b1_mask;
    reg  [LANES-1:0]   b1_lane_valid;
    reg                b1_quad_last;
    reg                b2_valid;
    reg                b2_slot;
    reg  [3:0]         b2_qx;
    reg  [3:0]         b2_qy;
    reg  [3:0]         b2_mask;
    reg  [LANES-1:0]   b2_lane_valid;
    reg                b2_quad_last;
    reg                w0_valid;
    reg                w0_slot;
    reg  [3:0]         w0_qx;
    reg  [3:0]         w0_qy;
    reg  [3:0]         w0_mask;
    reg                w1_valid;
    reg                w1_slot;
    reg  [3:0]         w1_qx;
    reg  [3:0]         w1_qy;
    reg  [3:0]         w1_mask;
    reg  [127:0]       w1_data;

    // With four lanes every beat ends its quad and lane l takes position l.
    // Those constants are used directly, because the pipeline registers that
    // carry them are never reset and synthesis replaces them with constants.
    always @(posedge clk)
        if (!rst_n) begin
            b1_valid   <= 1'b0;
            b2_valid   <= 1'b0;
            w0_valid   <= 1'b0;
            w1_valid   <= 1'b0;
            st_quads   <= 1'b0;
            st_samples <= 3'd0;
        end else begin
            b1_valid   <= op_valid;
            b2_valid   <= b1_valid;
            w0_valid   <= b2_valid;
            w1_valid   <= w0_valid;
            st_quads   <= b2_valid && ((LANES >= 4) || b2_quad_last);
            st_samples <= b2_valid ? ({2'd0, b2_mask[0]} + {2'd0, b2_mask[1]} +
                                      {2'd0, b2_mask[2]} + {2'd0, b2_mask[3]}) : 3'd0;
        end

    always @(posedge clk)
        if (op_valid) begin
            b1_slot       <= op_slot;
            b1_qx         <= op_qx;
            b1_qy         <= op_qy;
            b1_mask       <= op_mask;
            b1_lane_valid <= op_lane_valid;
            b1_quad_last  <= op_quad_last;
        end

    always @(posedge clk)
        if (b1_valid) begin
            b2_slot       <= b1_slot;
            b2_qx         <= b1_qx;
            b2_qy         <= b1_qy;
            b2_mask       <= b1_mask;
            b2_lane_valid <= b1_lane_valid;
            b2_quad_last  <= b1_quad_last;
        end

    always @(posedge clk)
        if (b2_valid) begin
            w0_slot       <= b2_slot;
            w0_qx         <= b2_qx;
            w0_qy         <= b2_qy;
            w0_mask       <= b2_mask;
        end

    // ======================================================================
    // Lanes
    // ======================================================================
    wire [32*LANES-1:0] lane_result;
    wire [127:0]        old_pixel;
    wire [127:0]        w0_data;

    genvar l;
    genvar p;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire [1:0]  pos = (LANES >= 4) ? l : op_lane_pos[2*l +: 2];
            wire [31:0] old = old_pixel[32*pos +: 32];

            rast_blend_lane u_lane (
                .clk     (clk),
                .enable1 (op_valid && op_lane_valid[l]),
                .enable2 (b1_valid && b1_lane_valid[l]),
                .enable3 (b2_valid && b2_lane_valid[l]),
                .k       (op_lane_k[8*l +: 8]),
                .source  (op_rgb),
                .old     (old),
                .result  (lane_result[32*l +: 32])
            );
        end

        // Results back to quad positions
        if (LANES >= 4) begin : g_direct
            assign w0_data = lane_result[127:0];
        end else begin : g_unpack
            reg [2*LANES-1:0] b1_lane_pos;
            reg [2*LANES-1:0] b2_lane_pos;
            reg [LANES-1:0]   w0_lane_valid;
            reg [2*LANES-1:0] w0_lane_pos;

            always @(posedge clk) begin
                if (op_valid)
                    b1_lane_pos <= op_lane_pos;
                if (b1_valid)
                    b2_lane_pos <= b1_lane_pos;
                if (b2_valid) begin
                    w0_lane_valid <= b2_lane_valid;
                    w0_lane_pos   <= b2_lane_pos;
                end
            end

            for (p = 0; p < 4; p = p + 1) begin : g_pos
                reg [31:0] value;
                integer j;
                always @(*) begin
                    value = 32'd0;
                    for (j = 0; j < LANES; j = j + 1)
                        if (w0_lane_valid[j] && (w0_lane_pos[2*j +: 2] == p))
                            value = value | lane_result[32*j +: 32];
                end
                assign w0_data[32*p +: 32] = value;
            end
        end
    endgenerate

    always @(posedge clk)
        if (w0_valid) begin
            w1_slot <= w0_slot;
            w1_qx   <= w0_qx;
            w1_qy   <= w0_qy;
            w1_mask <= w0_mask;
            w1_data <= w0_data;
        end

    // ======================================================================
    // Read data with forwarding
    // ======================================================================
    // A sample written 3 issues earlier is taken from the write stage at the
    // blend input; 4 and 5 issues earlier it is taken when the read data is
    // registered, because the tile buffer still returns the old value then.
    wire f1_key_w0 = w0_valid && (w0_slot == f1_slot) && (w0_qx == f1_qx) && (w0_qy == f1_qy);
    wire f1_key_w1 = w1_valid && (w1_slot == f1_slot) && (w1_qx == f1_qx) && (w1_qy == f1_qy);
    wire f1_key_b2 = b2_valid && (b2_slot == f1_slot) && (b2_qx == f1_qx) && (b2_qy == f1_qy);

    reg [127:0] read_pixel;
    reg [3:0]   forward_w0;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_read
            wire [63:0] word  = f1_slot ? read_data[64*(4+p) +: 64] : read_data[64*p +: 64];
            wire [31:0] pixel = f1_qx[0] ? word[63:32] : word[31:0];
            wire        hit0  = f1_key_w0 && w0_mask[p] && f1_mask[p];
            wire        hit1  = f1_key_w1 && w1_mask[p] && f1_mask[p];

            always @(posedge clk)
                if (f1_valid) begin
                    read_pixel[32*p +: 32] <= hit0 ? w0_data[32*p +: 32] :
                                              hit1 ? w1_data[32*p +: 32] : pixel;
                    forward_w0[p]          <= f1_key_b2 && b2_mask[p] && f1_mask[p];
                end

            assign old_pixel[32*p +: 32] = forward_w0[p] ? w0_data[32*p +: 32] :
                                           read_pixel[32*p +: 32];
        end
    endgenerate

    // ======================================================================
    // Write request
    // ======================================================================
    assign write_enable = w0_valid ? w0_mask : 4'd0;
    assign write_slot   = w0_slot;
    assign write_word   = {w0_qy, w0_qx[3:1]};
    assign write_half   = w0_qx[0];
    assign write_data   = w0_data;

    assign busy = b1_valid || b2_valid || w0_valid;

endmodule
