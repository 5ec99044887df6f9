// ==========================================================================
// rast_gather_slice.v : write-back gather of an inner column
// ==========================================================================

module rast_gather_slice (
    input  wire [1:0]   select,
    input  wire [255:0] north_data,
    input  wire [255:0] south_data,
    input  wire [255:0] chain_data,
    output wire [255:0] out_data
);

    assign out_data = chain_data | (north_data & {256{select[0]}}) | (south_data & {256{select[1]}});

endmodule
