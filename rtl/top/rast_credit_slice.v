// ==========================================================================
// rast_credit_slice.v : register slice of the credit returns
// ==========================================================================

module rast_credit_slice (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] in_credit,
    output wire [7:0] out_credit
);

    reg [7:0] credit_q;

    always @(posedge clk)
        if (!rst_n)
            credit_q <= 8'd0;
        else
            credit_q <= in_credit;

    assign out_credit = credit_q;

endmodule
