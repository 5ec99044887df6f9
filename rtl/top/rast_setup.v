// ==========================================================================
// rast_setup.v : point size attenuation, sprite step and bounding box
// ==========================================================================

module rast_setup (
  input  wire         clk,
  input  wire         advance,
  input  wire         in_valid,
  input  wire         in_bypass,
  input  wire [127:0] in_word,
  input  wire [97:0]  in_item,
  input  wire         rst_n,
  output wire         out_valid,
  output wire         out_drop,
  output wire         out_empty,
  output wire [97:0]  out_item,
  output wire [12:0]  out_px_min,
  output wire [12:0]  out_px_max,
  output wire [12:0]  out_py_min,
  output wire [12:0]  out_py_max
);

  // ------------------------------------------------------------------------
  // Valid pipeline
  // ------------------------------------------------------------------------
  reg [7:1] valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 7'd0;
    end else if (advance) begin
      valid <= {valid[6:1], in_valid};
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: field decode and drop rules
  // ------------------------------------------------------------------------
  wire [15:0] point_x      = in_word[15:0];
  wire [15:0] point_y      = in_word[31:16];
  wire        size_sign    = in_word[63];
  wire [7:0]  size_exp     = in_word[62:55];
  wire [22:0] size_frac    = in_word[54:32];
  wire        w_sign       = in_word[95];
  wire [7:0]  w_exp        = in_word[94:87];
  wire [22:0] w_frac       = in_word[86:64];
  wire [31:0] point_colour = in_word[127:96];

  wire w_bad      = w_sign | (w_exp == 8'd0) | (w_exp == 8'hFF);
  wire size_bad   = size_exp == 8'hFF;
  wire size_small = size_sign | (size_exp == 8'd0);

  // The clamps leave S = q >> (23 - D) only for D = 0 to 6, because
  // q = ds x rw lies in [2^30, 2^32). Below that range S is 1 pixel and
  // above it 32 pixels, so only the class and D[2:0] are kept.
  wire [8:0] exp_diff   = {1'b0, size_exp} - {1'b0, w_exp};
  wire       diff_low   = exp_diff[8];
  wire       diff_high  = ~exp_diff[8] & (exp_diff[7:0] > 8'd6);

  // A queue item shares the mantissa lanes, which a point needs only up to
  // stage 5.
  wire [33:0] side    = in_bypass ? in_item[97:64] : {4'd0, w_frac[22:8], size_frac[22:8]};
  wire [63:0] payload = in_bypass ? in_item[63:0] : {point_y, point_x, point_colour};

  reg        bypass_1;
  reg        drop_1;
  reg        small_1;
  reg        diff_low_1;
  reg        diff_high_1;
  reg [2:0]  shift_1;
  reg [33:0] side_1;
  reg [63:0] payload_1;

  always @(posedge clk) begin
    if (advance) begin
      bypass_1    <= in_bypass;
      drop_1      <= ~in_bypass & (w_bad | size_bad);
      small_1     <= size_small;
      diff_low_1  <= diff_low;
      diff_high_1 <= diff_high;
      shift_1     <= exp_diff[2:0];
      side_1      <= side;
      payload_1   <= payload;
    end
  end

  // ------------------------------------------------------------------------
  // Stages 1 to 4: reciprocals of both mantissas
  // ------------------------------------------------------------------------
  wire [15:0] recip_w;
  wire [15:0] recip_size;

  rast_reciprocal u_recip_w (
    .clk      (clk),
    .advance  (advance),
    .fraction (w_frac[22:8]),
    .recip    (recip_w)
  );

  rast_reciprocal u_recip_size (
    .clk      (clk),
    .advance  (advance),
    .fraction (size_frac[22:8]),
    .recip    (recip_size)
  );

  reg        bypass_2;
  reg        drop_2;
  reg        small_2;
  reg        diff_low_2;
  reg        diff_high_2;
  reg [2:0]  shift_2;
  reg [33:0] side_2;
  reg [63:0] payload_2;

  reg        bypass_3;
  reg        drop_3;
  reg        small_3;
  reg        diff_low_3;
  reg        diff_high_3;
  reg [2:0]  shift_3;
  reg [33:0] side_3;
  reg [63:0] payload_3;

  reg        bypass_4;
  reg        drop_4;
  reg        small_4;
  reg        diff_low_4;
  reg        diff_high_4;
  reg [2:0]  shift_4;
  reg [33:0] side_4;
  reg [63:0] payload_4;

  always @(posedge clk) begin
    if (advance) begin
      bypass_2    <= bypass_1;
      drop_2      <= drop_1;
      small_2     <= small_1;
      diff_low_2  <= diff_low_1;
      diff_high_2 <= diff_high_1;
      shift_2     <= shift_1;
      side_2      <= side_1;
      payload_2   <= payload_1;

      bypass_3    <= bypass_2;
      drop_3      <= drop_2;
      small_3     <= small_2;
      diff_low_3  <= diff_low_2;
      diff_high_3 <= diff_high_2;
      shift_3     <= shift_2;
      side_3      <= side_2;
      payload_3   <= payload_2;

      bypass_4    <= bypass_3;
      drop_4      <= drop_3;
      small_4     <= small_3;
      diff_low_4  <= diff_low_3;
      diff_high_4 <= diff_high_3;
      shift_4     <= shift_3;
      side_4      <= side_3;
      payload_4   <= payload_3;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 5: q = ds x rw and q2 = dw x rs in carry-save form
  // ------------------------------------------------------------------------
  // The top bit of each d is 1 and adds the reciprocal shifted by 15.
  wire [31:0] size_sum;
  wire [31:0] size_carry;
  wire [31:0] step_sum;
  wire [31:0] step_carry;

  rast_csa_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (15),
    .EXTRA   (1),
    .WIDTH   (32)
  ) u_size_product (
    .multiplicand (recip_w),
    .multiplier   (side_4[14:0]),
    .extra        ({1'b0, recip_w, 15'd0}),
    .sum          (size_sum),
    .carry        (size_carry)
  );

  rast_csa_multiply #(
    .A_WIDTH (16),
    .B_WIDTH (15),
    .EXTRA   (1),
    .WIDTH   (32)
  ) u_step_product (
    .multiplicand (recip_size),
    .multiplier   (side_4[29:15]),
    .extra        ({1'b0, recip_size, 15'd0}),
    .sum          (step_sum),
    .carry        (step_carry)
  );

  reg        bypass_5;
  reg        drop_5;
  reg        small_5;
  reg        diff_low_5;
  reg        diff_high_5;
  reg [2:0]  shift_5;
  reg [33:0] side_5;
  reg [63:0] payload_5;
  reg [31:0] size_sum_5;
  reg [31:0] size_carry_5;
  reg [31:0] step_sum_5;
  reg [31:0] step_carry_5;

  always @(posedge clk) begin
    if (advance) begin
      bypass_5     <= bypass_4;
      drop_5       <= drop_4;
      small_5      <= small_4;
      diff_low_5   <= diff_low_4;
      diff_high_5  <= diff_high_4;
      shift_5      <= shift_4;
      side_5       <= side_4;
      payload_5    <= payload_4;
      size_sum_5   <= size_sum;
      size_carry_5 <= size_carry;
      step_sum_5   <= step_sum;
      step_carry_5 <= step_carry;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 6: diameter and step shifts
  // ------------------------------------------------------------------------
  wire [31:0] size_q = size_sum_5 + size_carry_5;
  wire [31:0] step_q = step_sum_5 + step_carry_5;

  // Sraw = q >> (23 - D) for each D from 0 to 6. The compares work on the
  // fixed slices, so they run beside the select instead of after it.
  wire [7*14-1:0] size_choice;
  wire [6:0]      size_under;
  wire [6:0]      size_over;

  genvar diff;
  generate
    for (diff = 0; diff < 7; diff = diff + 1) begin : g_diff
      wire [14:0] raw = size_q[31:17] >> (6 - diff);

      assign size_choice[14 * diff +: 14] = raw[13:0];
      assign size_under[diff]             = raw < 15'd256;
      assign size_over[diff]              = raw > 15'd8192;
    end
  endgenerate

  // The select is out of range only for D > 6, where clamp_high decides.
  wire [13:0] size_raw   = size_choice[14 * shift_5 +: 14];
  wire        clamp_low  = small_5 | diff_low_5 | (~diff_high_5 & size_under[shift_5]);
  wire        clamp_high = diff_high_5 | size_over[shift_5];

  // STEPraw = q2 >> (15 + D)
  wire [16:0] step_raw = step_q[31:15] >> shift_5;

  reg        bypass_6;
  reg        drop_6;
  reg        clamp_low_6;
  reg        clamp_high_6;
  reg [13:0] size_6;
  reg [16:0] step_6;
  reg [33:0] side_6;
  reg [63:0] payload_6;

  always @(posedge clk) begin
    if (advance) begin
      bypass_6     <= bypass_5;
      drop_6       <= drop_5;
      clamp_low_6  <= clamp_low;
      clamp_high_6 <= clamp_high;
      size_6       <= size_raw;
      step_6       <= step_raw;
      side_6       <= side_5;
      payload_6    <= payload_5;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 7: clamps, bounding box and the queue item
  // ------------------------------------------------------------------------
  reg [13:0] size_fix;
  reg [16:0] step_fix;

  always @(*) begin
    if (clamp_low_6) begin
      size_fix = 14'd256;
    end else if (clamp_high_6) begin
      size_fix = 14'd8192;
    end else begin
      size_fix = size_6;
    end
  end

  always @(*) begin
    if (clamp_low_6) begin
      step_fix = 17'd65536;
    end else if (clamp_high_6) begin
      step_fix = 17'd2048;
    end else if (step_6 < 17'd2048) begin
      step_fix = 17'd2048;
    end else if (step_6 > 17'd65536) begin
      step_fix = 17'd65536;
    end else begin
      step_fix = step_6;
    end
  end

  wire [33:0] item_high = bypass_6 ? side_6 : {3'd0, step_fix, size_fix};

  // px_min = floor((C - R - 8) / 16) + 1 = (C - R + 8) >> 4 and
  // px_max = ceil((C + R - 8) / 16) - 1 = (C + R - 9) >> 4.
  wire [15:0] centre_x = payload_6[47:32];
  wire [15:0] centre_y = payload_6[63:48];
  wire [8:0]  radius   = size_fix[13:5];

  wire [16:0] box_min_x = {centre_x[15], centre_x} - {8'd0, radius} + 17'd8;
  wire [16:0] box_max_x = {centre_x[15], centre_x} + {8'd0, radius} - 17'd9;
  wire [16:0] box_min_y = {centre_y[15], centre_y} - {8'd0, radius} + 17'd8;
  wire [16:0] box_max_y = {centre_y[15], centre_y} + {8'd0, radius} - 17'd9;

  // The open span 2R is at least 16, so it misses every sample only when
  // R is exactly 8 and the centre lies on a pixel edge.
  wire edge_x = centre_x[3:0] == 4'd0;
  wire edge_y = centre_y[3:0] == 4'd0;
  wire empty  = (radius == 9'd8) & (edge_x | edge_y);

  reg        drop_7;
  reg        empty_7;
  reg [97:0] item_7;
  reg [12:0] px_min_7;
  reg [12:0] px_max_7;
  reg [12:0] py_min_7;
  reg [12:0] py_max_7;

  always @(posedge clk) begin
    if (advance) begin
      drop_7   <= drop_6;
      empty_7  <= ~bypass_6 & ~drop_6 & empty;
      item_7   <= {item_high, payload_6};
      px_min_7 <= box_min_x[16:4];
      px_max_7 <= box_max_x[16:4];
      py_min_7 <= box_min_y[16:4];
      py_max_7 <= box_max_y[16:4];
    end
  end

  assign out_valid  = valid[7];
  assign out_drop   = drop_7;
  assign out_empty  = empty_7;
  assign out_item   = item_7;
  assign out_px_min = px_min_7;
  assign out_px_max = px_max_7;
  assign out_py_min = py_min_7;
  assign out_py_max = py_max_7;

endmodule
