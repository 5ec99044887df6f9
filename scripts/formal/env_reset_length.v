// ==========================================================================
// env_reset_length.v : core reset held for at least 8 cycles
// ==========================================================================

// The run starts in reset, and rst_n may rise only after 8 cycles low, as
// the interface requires. A trace that breaks the rule never reaches bad.
module env_reset_length (
    input  wire clk,
    input  wire rst_n,
    output wire bad
);

    wire trigger;

    miter u_miter (
        .in_clk   (clk),
        .in_rst_n (rst_n),
        .trigger  (trigger)
    );

    reg [3:0] low_cycles = 4'd0;
    reg       was_low    = 1'b1;
    reg       kept       = 1'b1;

    always @(posedge clk) begin
        was_low <= !rst_n;
        if (rst_n)
            low_cycles <= 4'd0;
        else if (low_cycles != 4'd15)
            low_cycles <= low_cycles + 4'd1;
    end

    wire legal = !(rst_n && was_low && (low_cycles < 4'd8));

    always @(posedge clk)
        kept <= kept && legal;

    assign bad = trigger && kept && legal;

endmodule
