// ==========================================================================
// falloff_pair.v : falloff stage blind to unread FIFO head bits
// ==========================================================================

// Two copies of the falloff stage take the same FIFO head, except that the
// second sees free bits while quad_valid is low and a free quad mask on a
// table write. Their outputs must never differ.
module falloff_pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        quad_valid,
    input  wire [65:0] quad,
    input  wire [65:0] other_quad,
    input  wire [3:0]  other_mask,
    output wire        bad
);

    wire [65:0] quad_other = !quad_valid ? other_quad :
                             quad[65]    ? {quad[65:56], other_mask, quad[51:0]} : quad;

    wire [113:0] seen_one;
    wire [113:0] seen_two;

    rast_falloff u_one (
        .clk           (clk),
        .rst_n         (rst_n),
        .quad_valid    (quad_valid),
        .quad          (quad),
        .quad_pop      (seen_one[0]),
        .read_enable   (seen_one[4:1]),
        .read_slot     (seen_one[5]),
        .read_word     (seen_one[12:6]),
        .f1_valid      (seen_one[13]),
        .f1_slot       (seen_one[14]),
        .f1_qx         (seen_one[18:15]),
        .f1_qy         (seen_one[22:19]),
        .f1_mask       (seen_one[26:23]),
        .op_valid      (seen_one[27]),
        .op_slot       (seen_one[28]),
        .op_qx         (seen_one[32:29]),
        .op_qy         (seen_one[36:33]),
        .op_mask       (seen_one[40:37]),
        .op_lane_valid (seen_one[44:41]),
        .op_lane_pos   (seen_one[52:45]),
        .op_lane_k     (seen_one[84:53]),
        .op_rgb        (seen_one[108:85]),
        .op_quad_last  (seen_one[109]),
        .op_reblend    (seen_one[112:110]),
        .busy          (seen_one[113])
    );

    rast_falloff u_two (
        .clk           (clk),
        .rst_n         (rst_n),
        .quad_valid    (quad_valid),
        .quad          (quad_other),
        .quad_pop      (seen_two[0]),
        .read_enable   (seen_two[4:1]),
        .read_slot     (seen_two[5]),
        .read_word     (seen_two[12:6]),
        .f1_valid      (seen_two[13]),
        .f1_slot       (seen_two[14]),
        .f1_qx         (seen_two[18:15]),
        .f1_qy         (seen_two[22:19]),
        .f1_mask       (seen_two[26:23]),
        .op_valid      (seen_two[27]),
        .op_slot       (seen_two[28]),
        .op_qx         (seen_two[32:29]),
        .op_qy         (seen_two[36:33]),
        .op_mask       (seen_two[40:37]),
        .op_lane_valid (seen_two[44:41]),
        .op_lane_pos   (seen_two[52:45]),
        .op_lane_k     (seen_two[84:53]),
        .op_rgb        (seen_two[108:85]),
        .op_quad_last  (seen_two[109]),
        .op_reblend    (seen_two[112:110]),
        .busy          (seen_two[113])
    );

    assign bad = (seen_one != seen_two);

endmodule
