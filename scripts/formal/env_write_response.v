// ==========================================================================
// env_write_response.v : write responses only after the last beat
// ==========================================================================

// A response counts only while every earlier cycle kept the rule, so that a
// trace that breaks it once never reaches bad. Through the top, tr_done
// follows the B response, which AXI4 gives only after WLAST, and WLAST
// leaves the master after the partition's last write-back beat was taken.
module env_write_response (
    input  wire clk,
    input  wire rst_n,
    input  wire tr_done,
    input  wire wb_ready,
    output wire bad
);

    wire trigger;
    wire wb_valid;
    wire wb_last;

    miter u_miter (
        .in_clk        (clk),
        .in_rst_n      (rst_n),
        .in_tr_done    (tr_done),
        .in_wb_ready   (wb_ready),
        .gold_wb_valid (wb_valid),
        .gold_wb_last  (wb_last),
        .trigger       (trigger)
    );

    reg awaiting = 1'b0;
    reg kept     = 1'b1;

    always @(posedge clk)
        if (!rst_n || tr_done)
            awaiting <= 1'b0;
        else if (wb_valid && wb_ready && wb_last)
            awaiting <= 1'b1;

    wire legal = !tr_done || awaiting;

    always @(posedge clk)
        kept <= kept && legal;

    assign bad = trigger && kept && legal;

endmodule
