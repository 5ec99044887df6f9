// ==========================================================================
// fifo_pair.v : quad FIFO blind to unwritten data and table masks
// ==========================================================================

// Two copies of the quad FIFO take the same writes, except that the second
// sees free data on a port without its write enable and a free quad mask on
// a table write. Count and head valid must always agree, and the heads must
// agree wherever the falloff stage reads them.
module fifo_pair (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write0,
    input  wire [65:0] data0,
    input  wire        write1,
    input  wire [65:0] data1,
    input  wire        pop,
    input  wire [65:0] other0,
    input  wire [65:0] other1,
    input  wire [3:0]  other_mask0,
    input  wire [3:0]  other_mask1,
    output wire        bad
);

    wire [65:0] data0_other = !write0   ? other0 :
                              data0[65] ? {data0[65:56], other_mask0, data0[51:0]} : data0;
    wire [65:0] data1_other = !write1   ? other1 :
                              data1[65] ? {data1[65:56], other_mask1, data1[51:0]} : data1;

    wire        valid_one;
    wire        valid_two;
    wire [65:0] head_one;
    wire [65:0] head_two;
    wire [3:0]  count_one;
    wire [3:0]  count_two;

    rast_quad_fifo #(.WIDTH(66)) u_one (
        .clk        (clk),
        .rst_n      (rst_n),
        .write0     (write0),
        .data0      (data0),
        .write1     (write1),
        .data1      (data1),
        .pop        (pop),
        .head_valid (valid_one),
        .head       (head_one),
        .count      (count_one)
    );

    rast_quad_fifo #(.WIDTH(66)) u_two (
        .clk        (clk),
        .rst_n      (rst_n),
        .write0     (write0),
        .data0      (data0_other),
        .write1     (write1),
        .data1      (data1_other),
        .pop        (pop),
        .head_valid (valid_two),
        .head       (head_two),
        .count      (count_two)
    );

    wire [65:0] seen_one = !valid_one    ? 66'd0 :
                           head_one[65]  ? {head_one[65:56], 4'd0, head_one[51:0]} : head_one;
    wire [65:0] seen_two = !valid_two    ? 66'd0 :
                           head_two[65]  ? {head_two[65:56], 4'd0, head_two[51:0]} : head_two;

    assign bad = (valid_one != valid_two) || (count_one != count_two) || (seen_one != seen_two);

endmodule
