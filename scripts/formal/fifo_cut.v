// ==========================================================================
// fifo_cut.v : quad FIFO cut open for the stepper proofs
// ==========================================================================

// The proof script turns observe into an output port and data into an input
// port, as for the SRAMs. Write data are compared only with their write
// enable, and the quad mask of a table write not at all, because the pair
// proof in fifo_pair.v shows that the FIFO's output does not depend on them.
module rast_quad_fifo #(
    parameter WIDTH = 66
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             write0,
    input  wire [WIDTH-1:0] data0,
    input  wire             write1,
    input  wire [WIDTH-1:0] data1,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head,
    output wire [3:0]       count
);

    (* keep *) wire [2*WIDTH+3:0] observe;
    (* keep *) wire [WIDTH+4:0]   data;

    wire [WIDTH-1:0] seen0 = !write0     ? {WIDTH{1'b0}} :
                             data0[65]   ? {data0[65:56], 4'd0, data0[51:0]} : data0;
    wire [WIDTH-1:0] seen1 = !write1     ? {WIDTH{1'b0}} :
                             data1[65]   ? {data1[65:56], 4'd0, data1[51:0]} : data1;

    assign observe = {rst_n, write0, write1, pop, seen0, seen1};

    assign head_valid = data[WIDTH+4];
    assign head       = data[WIDTH+3:4];
    assign count      = data[3:0];

endmodule
