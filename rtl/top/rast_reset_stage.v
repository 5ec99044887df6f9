// ==========================================================================
// rast_reset_stage.v : one register stage of a reset pipeline
// ==========================================================================

module rast_reset_stage (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg rst_q;

    always @(posedge clk)
        rst_q <= rst_in_n;

    assign rst_out_n = rst_q;

endmodule
