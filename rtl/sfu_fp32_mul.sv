module sfu_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // operand classes, zeros are handled by flag so the hidden bit is always set
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_nan = (a[30:23] == 8'hff) & (a[22:0] != '0);
  assign b_nan = (b[30:23] == 8'hff) & (b[22:0] != '0);
  assign a_inf = (a[30:23] == 8'hff) & (a[22:0] == '0);
  assign b_inf = (b[30:23] == 8'hff) & (b[22:0] == '0);
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // partial products of each half of b reduced to carry-save form
  logic [11:0][35:0] low_rows;
  logic [11:0][35:0] high_rows;
  logic [35:0]       low_sum;
  logic [35:0]       low_carry;
  logic [35:0]       high_sum;
  logic [35:0]       high_carry;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      low_rows[i] = b_significand[i] ? 36'(a_significand) << i : '0;
      high_rows[i] = b_significand[12+i] ? 36'(a_significand) << i : '0;
    end
  end

  sfu_csa_tree #(
    .ROWS(12),
    .WIDTH(36)
  ) low_tree (
    .rows(low_rows),
    .sum(low_sum),
    .carry(low_carry)
  );

  sfu_csa_tree #(
    .ROWS(12),
    .WIDTH(36)
  ) high_tree (
    .rows(high_rows),
    .sum(high_sum),
    .carry(high_carry)
  );

  logic [35:0]       half_low_sum;
  logic [35:0]       half_low_carry;
  logic [35:0]       half_high_sum;
  logic [35:0]       half_high_carry;
  logic signed [9:0] half_exponent;
  logic              half_sign;
  logic              half_nan;
  logic              half_inf;
  logic              half_zero;

  always_ff @(posedge clk) begin
    half_low_sum <= low_sum;
    half_low_carry <= low_carry;
    half_high_sum <= high_sum;
    half_high_carry <= high_carry;
    half_exponent <= signed'({2'b00, a[30:23]}) + signed'({2'b00, b[30:23]}) - 10'sd127;
    half_sign <= a[31] ^ b[31];
    half_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    half_inf <= a_inf | b_inf;
    half_zero <= a_zero | b_zero;
  end

  // both halves together, upper word for either carry from the lower word
  logic [3:0][47:0] word_rows;
  logic [47:0]      word_sum;
  logic [47:0]      word_carry;
  logic [24:0]      lower;
  logic [23:0]      upper_plain;
  logic [23:0]      upper_carried;

  assign word_rows[0] = 48'(half_low_sum);
  assign word_rows[1] = 48'(half_low_carry);
  assign word_rows[2] = {half_high_sum, 12'h000};
  assign word_rows[3] = {half_high_carry, 12'h000};

  sfu_csa_tree #(
    .ROWS(4),
    .WIDTH(48)
  ) word_tree (
    .rows(word_rows),
    .sum(word_sum),
    .carry(word_carry)
  );

  assign lower = {1'b0, word_sum[23:0]} + {1'b0, word_carry[23:0]};
  assign upper_plain = word_sum[47:24] + word_carry[47:24];
  // the upper word plus one, as a two-operand sum with both carry-in bits set
  assign upper_carried = 24'(({word_sum[47:24], 1'b1} + {word_carry[47:24], 1'b1}) >> 1);

  logic [23:0]       round_plain;
  logic [23:0]       round_carried;
  logic              round_select;
  logic [1:0]        round_low;
  logic              round_sticky;
  logic signed [9:0] round_exponent;
  logic              round_sign;
  logic              round_nan;
  logic              round_inf;
  logic              round_zero;

  always_ff @(posedge clk) begin
    round_plain <= upper_plain;
    round_carried <= upper_carried;
    round_select <= lower[24];
    round_low <= lower[23:22];
    round_sticky <= lower[21:0] != '0;
    round_exponent <= half_exponent;
    round_sign <= half_sign;
    round_nan <= half_nan;
    round_inf <= half_inf & ~half_nan;
    round_zero <= half_zero;
  end

  // normalization by one place and rounding to nearest even
  logic [23:0]       upper;
  logic              top;
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_next;
  logic [7:0]        result_exponent;
  logic              underflow;
  logic              overflow;

  assign upper = round_select ? round_carried : round_plain;
  assign top = upper[23];
  assign fraction = top ? upper[22:0] : {upper[21:0], round_low[1]};
  assign guard = top ? round_low[1] : round_low[0];
  assign sticky = top ? round_low[0] | round_sticky : round_sticky;
  assign round_up = guard & (sticky | fraction[0]);
  assign exponent = top ? round_exponent + 10'sd1 : round_exponent;
  assign exponent_next = top ? round_exponent + 10'sd2 : round_exponent + 10'sd1;

  sfu_increment #(
    .WIDTH(23)
  ) round_increment (
    .value(fraction),
    .carry_in(round_up),
    .sum(rounded)
  );

  // range checks on both candidates, ahead of the rounding carry
  assign result_exponent = rounded[23] ? exponent_next[7:0] : exponent[7:0];
  assign underflow = rounded[23] ? exponent_next <= 10'sd0 : exponent <= 10'sd0;
  assign overflow = rounded[23] ? exponent_next >= 10'sd255 : exponent >= 10'sd255;

  always_ff @(posedge clk) begin
    if (round_nan) product <= 32'h7fc0_0000;
    else if (round_inf) product <= {round_sign, 8'hff, 23'h000000};
    else if (round_zero) product <= {round_sign, 31'h00000000};
    else if (underflow) product <= {round_sign, 31'h00000000};
    else if (overflow) product <= {round_sign, 8'hff, 23'h000000};
    else product <= {round_sign, result_exponent, rounded[22:0]};
  end

endmodule
