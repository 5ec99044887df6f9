// ==========================================================================
// scan_shift_tb.v : shift every scan chain and compare
// ==========================================================================
`timescale 1ns/1ps
`ifndef DUT
`define DUT rast_part
`endif
`ifndef CHAINS
`define CHAINS 8
`endif

module scan_shift_tb;

    localparam CHAINS       = `CHAINS;
    localparam STEADY       = 32;
    localparam HISTORY_BITS = 18;
    localparam HISTORY      = 1 << HISTORY_BITS;

    integer flush;
    integer cycle;
    integer start;
    integer longest;
    integer total;
    integer errors;
    integer chain;
    integer seed;
    integer length     [0:CHAINS-1];
    integer compared   [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    reg     [CHAINS-1:0] flushed;
    reg     [CHAINS-1:0] changed;
    reg     [CHAINS-1:0] found;
    reg     [CHAINS-1:0] history [0:HISTORY-1];
    reg     expected;

    // ======================================================================
    // Shift clock and design
    // ======================================================================

    // Mode shift runs both clocks at 100 MHz with aligned edges.
    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg               scan_en = 1'b1;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    `DUT dut (
        .clk      (clk),
`ifdef REG_CLK
        .reg_clk  (clk),
`endif
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // One shift: scan_in changes after the falling edge and scan_out is read
    // just before the next rising edge, so a chain of L flops gives
    // scan_out = scan_in of L shifts earlier, inverted or not.
    task shift;
        input [CHAINS-1:0] value;
        begin
            @(negedge clk);
            scan_in = value;
            #4;
            cycle = cycle + 1;
        end
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    initial begin
        if (!$value$plusargs("flush=%d", flush))
            flush = 100000;
        if (flush >= HISTORY / 2)
            flush = HISTORY / 2 - 1;
        seed   = 20261222;
        cycle  = 0;
        errors = 0;

        // Flush: zeros for longer than any chain can be. The steady output
        // that they leave gives each chain's parity.
        repeat (flush) shift({CHAINS{1'b0}});
        flushed = scan_out;
        changed = {CHAINS{1'b0}};
        repeat (STEADY) begin
            shift({CHAINS{1'b0}});
            changed = changed | (scan_out ^ flushed);
        end
        found = changed;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            if (changed[chain]) begin
                $display("scan_shift: chain %0d: scan_out not steady after %0d shifts of zeros", chain, flush);
                errors = errors + 1;
            end
        end

        // Marker: a single one on every chain, then zeros
        shift({CHAINS{1'b1}});
        start = cycle;
        while (found != {CHAINS{1'b1}} && cycle - start <= flush) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (!found[chain] && scan_out[chain] != flushed[chain]) begin
                    found[chain]  = 1'b1;
                    length[chain] = cycle - start;
                end
            if (found != {CHAINS{1'b1}})
                shift({CHAINS{1'b0}});
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!found[chain]) begin
                $display("scan_shift: chain %0d: marker not seen within %0d shifts", chain, flush);
                errors = errors + 1;
            end else if (length[chain] == 0) begin
                $display("scan_shift: chain %0d: no flop between scan_in and scan_out", chain);
                errors = errors + 1;
            end else if (length[chain] > longest)
                longest = length[chain];
        end

        // Pseudo-random pattern, more than twice the longest chain, compared
        // with the input of length[chain] shifts earlier
        if (errors == 0) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                compared[chain]   = 0;
                mismatches[chain] = 0;
            end
            start = cycle;
            while (cycle - start < 3 * longest + 64) begin
                shift($random(seed));
                history[(cycle - start) % HISTORY] = scan_in;
                for (chain = 0; chain < CHAINS; chain = chain + 1)
                    if (cycle - start > length[chain]) begin
                        expected = history[(cycle - start - length[chain]) % HISTORY][chain] ^ flushed[chain];
                        compared[chain] = compared[chain] + 1;
                        if (scan_out[chain] != expected) begin
                            mismatches[chain] = mismatches[chain] + 1;
                            if (mismatches[chain] <= 3)
                                $display("scan_shift: chain %0d: shift %0d gave %b, expected %b",
                                         chain, cycle - start, scan_out[chain], expected);
                        end
                    end
            end
            total = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                $display("scan_shift: chain %0d length %0d %0s compared %0d mismatches %0d",
                         chain, length[chain], flushed[chain] ? "inverting" : "non-inverting",
                         compared[chain], mismatches[chain]);
                total  = total + length[chain];
                errors = errors + mismatches[chain];
            end
            $display("scan_shift: figures chains=%0d longest=%0d flops=%0d shifts=%0d",
                     CHAINS, longest, total, cycle);
        end

        if (errors == 0)
            $display("scan_shift: PASS");
        else
            $display("scan_shift: FAIL");
        $finish;
    end

endmodule
