// ==========================================================================
// rast_gather_column.v : write-back gather of one column
// ==========================================================================

module rast_gather_column (
    input  wire [1:0]   select,
    input  wire [255:0] north_data,
    input  wire [255:0] south_data,
    output wire [255:0] out_data
);

    assign out_data = (north_data & {256{select[0]}}) | (south_data & {256{select[1]}});

endmodule
