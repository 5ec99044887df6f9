// ==========================================================================
// rast_reciprocal.v : seed and Newton reciprocal of a mantissa
// ==========================================================================

module rast_reciprocal (
  input  wire        clk,
  input  wire        advance,
  input  wire [14:0] fraction,
  output wire [15:0] recip
);

  // ------------------------------------------------------------------------
  // Stage 1: seed table and d x r0 in carry-save form
  // ------------------------------------------------------------------------
  // T[i] = floor(2^23 / (129 + 2i)) is formed at elaboration, so synthesis
  // reduces the 64-entry lookup to a 6-input function per bit.
  wire [64*16-1:0] seed_table;

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_seed
      localparam [31:0] SEED = (32'd1 << 23) / (129 + 2 * entry);

      assign seed_table[16 * entry +: 16] = SEED[15:0];
    end
  endgenerate

  // d = {1, F[22:8]}, so its top bit adds r0 << 15. Only p[24:15] is used
  // later, so the product stops at bit 24.
  wire [15:0] seed = seed_table[16 * fraction[14:9] +: 16];

  wire [24:0] product_sum;
  wire [24:0] product_carry;

  rast_csa_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (15),
    .EXTRA   (1),
    .WIDTH   (25)
  ) u_product (
    .multiplicand (seed),
    .multiplier   (fraction),
    .extra        ({seed[9:0], 15'd0}),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  reg [15:0] seed_1;
  reg [24:0] product_sum_1;
  reg [24:0] product_carry_1;

  always @(posedge clk) begin
    if (advance) begin
      seed_1          <= seed;
      product_sum_1   <= product_sum;
      product_carry_1 <= product_carry;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: correction t - 2^16 - 1
  // ------------------------------------------------------------------------
  // t = 2^17 - (p >> 15) lies within 2^16 +- 512, so only p[24:15] matters.
  // The stage keeps ~p[24:15], which is t - 2^16 - 1 as a signed 10-bit
  // value, and stage 3 adds the missing r0 as its own row.
  wire [24:0] product = product_sum_1 + product_carry_1;

  reg [15:0] seed_2;
  reg [9:0]  correction_2;

  always @(posedge clk) begin
    if (advance) begin
      seed_2       <= seed_1;
      correction_2 <= ~product[24:15];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: r0 x t in carry-save form
  // ------------------------------------------------------------------------
  // r0 x t = r0 x 2^16 + r0 + r0 x correction. The top bit of the
  // correction weighs -2^9 and is added as (~r0 << 9) + 2^9 with its sign
  // extended to bit 31.
  wire        negative = correction_2[9];
  wire [15:0] inverse  = negative ? ~seed_2 : 16'd0;

  wire [31:0] newton_sum;
  wire [31:0] newton_carry;

  rast_csa_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (9),
    .EXTRA   (3),
    .WIDTH   (32)
  ) u_newton (
    .multiplicand (seed_2),
    .multiplier   (correction_2[8:0]),
    .extra        ({{seed_2, 6'd0, negative, 9'd0}, {16'd0, seed_2}, {{7{negative}}, inverse, 9'd0}}),
    .sum          (newton_sum),
    .carry        (newton_carry)
  );

  reg [31:0] newton_sum_3;
  reg [31:0] newton_carry_3;

  always @(posedge clk) begin
    if (advance) begin
      newton_sum_3   <= newton_sum;
      newton_carry_3 <= newton_carry;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 4: r = (r0 x t) >> 16
  // ------------------------------------------------------------------------
  wire [31:0] newton = newton_sum_3 + newton_carry_3;

  reg [15:0] recip_4;

  always @(posedge clk) begin
    if (advance) begin
      recip_4 <= newton[31:16];
    end
  end

  assign recip = recip_4;

endmodule
