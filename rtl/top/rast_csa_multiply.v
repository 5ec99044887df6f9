// ==========================================================================
// rast_csa_multiply.v : product and addends in carry-save form
// ==========================================================================

module rast_csa_multiply #(
  parameter integer A_WIDTH = 16,
  parameter integer B_WIDTH = 16,
  parameter integer EXTRA   = 1,
  parameter integer WIDTH   = 32
) (
  input  wire [A_WIDTH-1:0]     multiplicand,
  input  wire [B_WIDTH-1:0]     multiplier,
  input  wire [EXTRA*WIDTH-1:0] extra,
  output wire [WIDTH-1:0]       sum,
  output wire [WIDTH-1:0]       carry
);

  localparam integer ROWS = B_WIDTH + EXTRA;

  // ------------------------------------------------------------------------
  // Partial products and addends
  // ------------------------------------------------------------------------
  // Rows are taken modulo 2^WIDTH, so carries out of the top column are
  // dropped.
  wire [ROWS*WIDTH-1:0] rows;

  genvar row;
  generate
    for (row = 0; row < B_WIDTH; row = row + 1) begin : g_partial
      wire [A_WIDTH+WIDTH-1:0] shifted = {{WIDTH{1'b0}}, multiplicand} << row;

      assign rows[row * WIDTH +: WIDTH] = multiplier[row] ? shifted[WIDTH-1:0] : {WIDTH{1'b0}};
    end
  endgenerate

  assign rows[ROWS*WIDTH-1:B_WIDTH*WIDTH] = extra;

  // ------------------------------------------------------------------------
  // Tree shape
  // ------------------------------------------------------------------------
  // Each level turns every group of three rows into a sum and a carry row and
  // passes the remaining one or two rows on.

  function integer rows_at(input integer level);
    integer k;
    begin
      rows_at = ROWS;
      for (k = 0; k < level; k = k + 1)
        if (rows_at > 2)
          rows_at = (rows_at / 3) * 2 + rows_at % 3;
    end
  endfunction

  function integer level_count(input integer unused);
    integer k;
    begin
      level_count = 0;
      for (k = 0; k < 64; k = k + 1)
        if (rows_at(k) > 2)
          level_count = k + 1;
    end
  endfunction

  function integer first_row(input integer level);
    integer k;
    begin
      first_row = 0;
      for (k = 0; k < level; k = k + 1)
        first_row = first_row + rows_at(k);
    end
  endfunction

  localparam integer LEVELS = level_count(0);
  localparam integer NODES  = first_row(LEVELS) + 2;

  wire [NODES*WIDTH-1:0] node;

  assign node[ROWS*WIDTH-1:0] = rows;

  // ------------------------------------------------------------------------
  // 3:2 compressor levels
  // ------------------------------------------------------------------------
  genvar level;
  genvar group;
  genvar spare;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam integer COUNT  = rows_at(level);
      localparam integer IN     = first_row(level);
      localparam integer OUT    = first_row(level + 1);
      localparam integer GROUPS = COUNT / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        wire [WIDTH-1:0] a = node[(IN + 3 * group) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] b = node[(IN + 3 * group + 1) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] c = node[(IN + 3 * group + 2) * WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

        assign node[(OUT + 2 * group) * WIDTH +: WIDTH]     = a ^ b ^ c;
        assign node[(OUT + 2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      for (spare = 0; spare < COUNT % 3; spare = spare + 1) begin : g_spare
        assign node[(OUT + 2 * GROUPS + spare) * WIDTH +: WIDTH] = node[(IN + 3 * GROUPS + spare) * WIDTH +: WIDTH];
      end
    end
  endgenerate

  assign sum   = node[first_row(LEVELS) * WIDTH +: WIDTH];
  assign carry = node[(first_row(LEVELS) + 1) * WIDTH +: WIDTH];

endmodule
