// ==========================================================================
// rast_bbox.v : clip a point to the partition's own tile
// ==========================================================================

module rast_bbox (
    input  wire [2:0]  part_id,
    input  wire [14:0] x,
    input  wire [14:0] y,
    input  wire [8:0]  radius,
    output wire [5:0]  tile_x,
    output wire [5:0]  tile_y,
    output wire [4:0]  x_low,
    output wire [4:0]  x_high,
    output wire [4:0]  y_low,
    output wire [4:0]  y_high,
    output wire [9:0]  dx_start,
    output wire [9:0]  dy_start,
    output wire        empty
);

    wire       empty_x;
    wire       empty_y;

    rast_bbox_axis #(.OWN_BITS(2)) u_axis_x (
        .centre       (x[14:0]),
        .radius       (radius),
        .owner        (part_id[1:0]),
        .tile         (tile_x),
        .low          (x_low),
        .high         (x_high),
        .start_offset (dx_start),
        .empty        (empty_x)
    );

    rast_bbox_axis #(.OWN_BITS(1)) u_axis_y (
        .centre       (y[14:0]),
        .radius       (radius),
        .owner        (part_id[2]),
        .tile         (tile_y),
        .low          (y_low),
        .high         (y_high),
        .start_offset (dy_start),
        .empty        (empty_y)
    );

    assign empty = empty_x | empty_y;

endmodule
