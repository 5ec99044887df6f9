// ==========================================================================
// rast_cfg_barrier.v : release of a configuration change to the partitions
// ==========================================================================
// Each partition toggles its done bit once its write-backs under the old
// base and screen have their responses, and waits until the release bit
// equals its done bit. The release toggles when every done bit differs from
// it, so no partition loads a tile under the new configuration while
// another can still write back a tile under the old one. The toggles do not
// depend on the latency of the paths, and one register stage each way keeps
// the wires to the partitions off the logic paths.

module rast_cfg_barrier (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] part_done,
    output wire       go
);

    reg [7:0] done_q;
    reg       go_q;

    always @(posedge clk)
        if (!rst_n) begin
            done_q <= 8'd0;
            go_q   <= 1'b0;
        end else begin
            done_q <= part_done;
            if (done_q == {8{!go_q}})
                go_q <= !go_q;
        end

    assign go = go_q;

endmodule
