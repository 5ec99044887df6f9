// ==========================================================================
// env_write_response.v : write responses only after the last beat
// ==========================================================================

// A trace counts only while every cycle so far kept both rules, so that one
// that breaks a rule once never reaches bad. Through the top, tr_done
// follows the B response, which AXI4 gives only after WLAST, and WLAST
// leaves the master after the partition's last write-back beat was taken.
// The run starts in reset, and rst_n rises only after 8 cycles low, as the
// interface requires. A shorter pulse would let a beat leave in the cycle
// in which the partition's own registered reset is still low.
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

    reg       awaiting   = 1'b0;
    reg       kept       = 1'b1;
    reg [3:0] low_cycles = 4'd0;
    reg       was_low    = 1'b1;

    always @(posedge clk)
        if (!rst_n || tr_done)
            awaiting <= 1'b0;
        else if (wb_valid && wb_ready && wb_last)
            awaiting <= 1'b1;

    always @(posedge clk) begin
        was_low <= !rst_n;
        if (rst_n)
            low_cycles <= 4'd0;
        else if (low_cycles != 4'd15)
            low_cycles <= low_cycles + 4'd1;
    end

    wire response_legal = !tr_done || awaiting;
    wire reset_legal    = !(rst_n && was_low && (low_cycles < 4'd8));
    wire legal          = response_legal && reset_legal;

    always @(posedge clk)
        kept <= kept && legal;

    assign bad = trigger && kept && legal;

endmodule
