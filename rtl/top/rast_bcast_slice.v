// ==========================================================================
// rast_bcast_slice.v : register slice of the point broadcast
// ==========================================================================

module rast_bcast_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  in_valid,
    input  wire [97:0] in_item,
    output wire [7:0]  out_valid,
    output wire [97:0] out_item
);

    reg [7:0]  valid_q;
    reg [97:0] item_q;

    always @(posedge clk)
        if (!rst_n)
            valid_q <= 8'd0;
        else
            valid_q <= in_valid;

    always @(posedge clk)
        if (|in_valid)
            item_q <= in_item;

    assign out_valid = valid_q;
    assign out_item  = item_q;

endmodule
