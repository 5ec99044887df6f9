// ==========================================================================
// rast_load_slice.v : tile-load register slice of one column
// ==========================================================================

module rast_load_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   in_valid,
    input  wire [255:0] in_data,
    input  wire         in_last,
    output wire [1:0]   out_valid,
    output wire [255:0] out_data,
    output wire         out_last
);

    reg [1:0]   valid_q;
    reg [255:0] data_q;
    reg         last_q;

    always @(posedge clk)
        if (!rst_n)
            valid_q <= 2'b00;
        else
            valid_q <= in_valid;

    always @(posedge clk)
        if (|in_valid) begin
            data_q <= in_data;
            last_q <= in_last;
        end

    assign out_valid = valid_q;
    assign out_data  = data_q;
    assign out_last  = last_q;

endmodule
