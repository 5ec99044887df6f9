// ==========================================================================
// cfg_barrier_env.v : configuration barrier with eight abstract partitions
// ==========================================================================

// Each partition reaches the end of its write-backs at a free cycle, and
// each wire between it and the barrier delays its level by a free number
// of cycles, including none and including skipped values. No partition may
// apply a change before every partition has finished its write-backs for
// that change.
module cfg_barrier_env (
    input wire clk
);

    (* anyseq *) wire [7:0] reach;
    (* anyseq *) wire [7:0] done_moves;
    (* anyseq *) wire [7:0] go_moves;

    reg        rst_n = 1'b0;
    reg  [7:0] done;
    reg  [7:0] done_wire;
    reg  [7:0] go_wire;
    reg  [7:0] waiting;
    reg  [3:0] finished [0:7];
    reg  [3:0] applied  [0:7];
    wire       go;

    always @(posedge clk)
        rst_n <= 1'b1;

    rast_cfg_barrier u_barrier (
        .clk       (clk),
        .rst_n     (rst_n),
        .part_done (done_wire),
        .go        (go)
    );

    // Partitions and their wires
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_part
            always @(posedge clk)
                if (!rst_n) begin
                    done[p]      <= 1'b0;
                    done_wire[p] <= 1'b0;
                    go_wire[p]   <= 1'b0;
                    waiting[p]   <= 1'b0;
                    finished[p]  <= 4'd0;
                    applied[p]   <= 4'd0;
                end else begin
                    if (done_moves[p])
                        done_wire[p] <= done[p];
                    if (go_moves[p])
                        go_wire[p] <= go;
                    if (!waiting[p] && reach[p] && finished[p] != 4'd15) begin
                        done[p]     <= !done[p];
                        waiting[p]  <= 1'b1;
                        finished[p] <= finished[p] + 4'd1;
                    end
                    if (waiting[p] && go_wire[p] == done[p]) begin
                        waiting[p] <= 1'b0;
                        applied[p] <= applied[p] + 4'd1;
                    end
                end
        end
    endgenerate

`ifdef FORMAL
    // Every change applied in one partition is finished in all
    integer a;
    integer b;

    always @(*)
        if (rst_n)
            for (a = 0; a < 8; a = a + 1)
                for (b = 0; b < 8; b = b + 1)
                    assert(applied[a] <= finished[b]);

    // The barrier does not hold a change for ever
    reg [7:0] was_waiting = 8'd0;

    always @(posedge clk)
        was_waiting <= waiting;

    always @(*)
        cover(rst_n && was_waiting == 8'hFF && waiting == 8'd0 && applied[0] == 4'd2);
`endif

endmodule
