// ==========================================================================
// rast_gather_column.v : write-back gather of one column
// ==========================================================================

module rast_gather_column (
    input  wire         clk,
    input  wire [1:0]   select_next,
    output reg  [1:0]   select,
    input  wire [255:0] north_data,
    input  wire [255:0] south_data,
    output wire [255:0] out_data
);

    // Copy of the AXI4 master's wb_ready register for the column's two
    // partitions. It is placed above the column, so that the path from the
    // master to the gather and back to the master's write buffer is cut in
    // two halves of about equal length.
    always @(posedge clk)
        select <= select_next;

    assign out_data = (north_data & {256{select[0]}}) | (south_data & {256{select[1]}});

endmodule
