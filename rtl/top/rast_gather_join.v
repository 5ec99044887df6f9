// ==========================================================================
// rast_gather_join.v : write-back gather of two columns
// ==========================================================================

module rast_gather_join (
    input  wire [255:0] outer_data,
    input  wire [255:0] inner_data,
    output wire [255:0] out_data
);

    assign out_data = outer_data | inner_data;

endmodule
