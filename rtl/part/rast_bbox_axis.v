// ==========================================================================
// rast_bbox_axis.v : box, own tile and start offset on one axis
// ==========================================================================

module rast_bbox_axis #(
    parameter OWN_BITS = 2
) (
    input  wire [14:0]         centre,
    input  wire [8:0]          radius,
    input  wire [OWN_BITS-1:0] owner,
    output wire [5:0]          tile,
    output wire [4:0]          low,
    output wire [4:0]          high,
    output wire [9:0]          start_offset,
    output wire                empty
);

    // Box edges: first pixel = (C - R + 8) >> 4, last pixel = (C + R - 9) >> 4,
    // kept modulo 2^15 because only tile bits up to 14 are used
    wire [14:0] edge_low  = centre - {6'd0, radius} + 15'd8;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] edge_high = centre + {6'd0, radius} - 15'd9;
    /* verilator lint_on UNUSEDSIGNAL */

    // The low bits are formed again as short sums to keep the offset path shallow
    wire [4:0] low_frac  = centre[4:0] - radius[4:0] + 5'd8;
    wire [8:0] high_frac = centre[8:0] + radius[8:0] - 9'd9;

    // Own tile: the first tile of the box if its index matches, else the second
    wire own_first = (edge_low[9 +: OWN_BITS] == owner);
    wire own_last  = (edge_high[9 +: OWN_BITS] == owner);

    assign tile = own_first ? edge_low[14:9] : edge_high[14:9];
    assign low  = own_first ? edge_low[8:4]  : 5'd0;
    assign high = own_last  ? edge_high[8:4] : 5'd31;

    // Offset of the first even column (or row) from the centre, in 1/16 pixel
    wire [9:0] offset_box  = 10'd16 - {1'b0, radius} - {5'd0, low_frac};
    wire [9:0] offset_tile = {1'b0, radius} - 10'd1 - {1'b0, high_frac};

    assign start_offset = own_first ? offset_box : offset_tile;

    // No sample centre inside the box
    assign empty = ({4'd0, radius, 1'b0} + {10'd0, edge_low[3:0]}) < 14'd17;

endmodule
