// ==========================================================================
// rast_gather_column.v : write-back gather of one column
// ==========================================================================

module rast_gather_column (
    input  wire         clk,
    input  wire [1:0]   select_next,
    output wire [1:0]   select,
    input  wire [1:0]   valid,
    input  wire [1:0]   last,
    input  wire [255:0] north_data,
    input  wire [255:0] south_data,
    output wire [255:0] out_data
);

    // Copies of the AXI4 master's wb_ready register for the column's two
    // partitions, placed above the column. Each bit has four copies, one for
    // each 64-bit quarter of the bus, because one flop could not reach the
    // 256 gather cells along the column in a cycle. A copy clears itself on
    // its partition's last beat, as the master's register does.
    (* keep *)
    reg [3:0] north_select;
    (* keep *)
    reg [3:0] south_select;

    wire north_done = valid[0] & last[0];
    wire south_done = valid[1] & last[1];

    always @(posedge clk) begin
        north_select <= {4{select_next[0]}} & ~(north_select & {4{north_done}});
        south_select <= {4{select_next[1]}} & ~(south_select & {4{south_done}});
    end

    assign select = {south_select[0], north_select[0]};

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
            assign out_data[64*quarter +: 64] = (north_data[64*quarter +: 64] & {64{north_select[quarter]}})
                                              | (south_data[64*quarter +: 64] & {64{south_select[quarter]}});
        end
    endgenerate

endmodule
