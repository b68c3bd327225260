module sfu_float_add #(
  parameter int FRACTION = 23
) (
  input  logic                clk,
  input  logic [FRACTION+8:0] a,
  input  logic [FRACTION+8:0] b,
  input  logic                clear,
  input  logic [7:0]          scale,
  input  logic                replace,
  input  logic [31:0]         replacement,
  output logic [31:0]         sum
);

  localparam int WIDTH = FRACTION + 9;
  localparam int SIGNIFICAND = FRACTION + 1;
  localparam int EXTENDED = SIGNIFICAND + 3;
  localparam int SHIFT_BITS = (EXTENDED < 32) ? 5 : 6;

  // unpack
  logic                   a_sign;
  logic                   b_sign;
  logic [7:0]             a_exponent;
  logic [7:0]             b_exponent;
  logic [FRACTION-1:0]    a_fraction;
  logic [FRACTION-1:0]    b_fraction;
  logic [SIGNIFICAND-1:0] a_significand;
  logic [SIGNIFICAND-1:0] b_significand;
  logic                   a_nan;
  logic                   b_nan;
  logic                   a_inf;
  logic                   b_inf;

  assign a_sign = a[WIDTH-1];
  assign b_sign = b[WIDTH-1];
  assign a_exponent = a[WIDTH-2:FRACTION];
  assign b_exponent = b[WIDTH-2:FRACTION];
  assign a_fraction = a[FRACTION-1:0];
  assign b_fraction = b[FRACTION-1:0];
  assign a_significand = (a_exponent == 8'h00) ? '0 : {1'b1, a_fraction};
  assign b_significand = (b_exponent == 8'h00) ? '0 : {1'b1, b_fraction};
  assign a_nan = (a_exponent == 8'hff) & (a_fraction != '0);
  assign b_nan = (b_exponent == 8'hff) & (b_fraction != '0);
  assign a_inf = (a_exponent == 8'hff) & (a_fraction == '0);
  assign b_inf = (b_exponent == 8'hff) & (b_fraction == '0);

  // trailing zeros of each significand, ready before the exponent difference
  function automatic logic [SIGNIFICAND-1:0] reverse(input logic [SIGNIFICAND-1:0] value);
    for (int place = 0; place < SIGNIFICAND; place++) begin
      reverse[place] = value[SIGNIFICAND-1-place];
    end
  endfunction

  logic [SHIFT_BITS-1:0] a_trailing;
  logic [SHIFT_BITS-1:0] b_trailing;

  sfu_leading_zeros #(
    .WIDTH(SIGNIFICAND),
    .COUNT_BITS(SHIFT_BITS)
  ) a_trailing_zeros (
    .value(reverse({1'b1, a_fraction})),
    .count(a_trailing)
  );

  sfu_leading_zeros #(
    .WIDTH(SIGNIFICAND),
    .COUNT_BITS(SHIFT_BITS)
  ) b_trailing_zeros (
    .value(reverse({1'b1, b_fraction})),
    .count(b_trailing)
  );

  // alignment with guard, round and sticky bits, inverted for a subtraction
  // the distance limit acts after the shifter, and the sticky bit compares the distance with the trailing zeros, so that neither waits for the upper difference bits
  function automatic logic [EXTENDED-1:0] align(input logic [SIGNIFICAND-1:0] significand, input logic [SHIFT_BITS-1:0] trailing, input logic [7:0] distance, input logic invert);
    logic [SHIFT_BITS-1:0]  amount;
    logic                   beyond;
    logic [SIGNIFICAND+1:0] padded;
    logic [SIGNIFICAND+1:0] shifted;
    logic                   sticky;
    amount = distance[SHIFT_BITS-1:0];
    beyond = distance[7:SHIFT_BITS] != '0;
    padded = {significand, 2'b00};
    shifted = (SIGNIFICAND+2)'({{(1 << SHIFT_BITS){invert}}, padded ^ {(SIGNIFICAND+2){invert}}} >> amount);
    sticky = significand[SIGNIFICAND-1] & (beyond | ((SHIFT_BITS+1)'(trailing) + (SHIFT_BITS+1)'(2) < (SHIFT_BITS+1)'(amount)));
    return {beyond ? {(SIGNIFICAND+2){invert}} : shifted, sticky ^ invert};
  endfunction

  // both operands are aligned while the magnitudes are compared, so the compare only drives the final select
  logic                   a_larger;
  logic [7:0]             a_minus_b;
  logic [7:0]             b_minus_a;
  logic                   subtract;
  logic [EXTENDED-1:0]    a_aligned;
  logic [EXTENDED-1:0]    b_aligned;

  assign a_larger = a[WIDTH-2:0] >= b[WIDTH-2:0];
  assign a_minus_b = a_exponent - b_exponent;
  assign b_minus_a = b_exponent - a_exponent;
  assign subtract = a_sign ^ b_sign;
  assign a_aligned = align(a_significand, a_trailing, b_minus_a, subtract);
  assign b_aligned = align(b_significand, b_trailing, a_minus_b, subtract);

  logic [SIGNIFICAND-1:0] add_larger;
  logic [EXTENDED-1:0]    add_smaller;
  logic                   add_subtract;
  logic [7:0]             add_exponent;
  logic                   add_sign;
  logic                   add_zero_sign;
  logic                   add_nan;
  logic                   add_inf;
  logic                   add_inf_sign;

  // a cleared operand a reads as +0, applied behind the compare and the alignment so that it adds no logic in front of them
  always_ff @(posedge clk) begin
    if (clear) begin
      add_larger <= b_significand;
      add_smaller <= '0;
      add_subtract <= 1'b0;
      add_exponent <= b_exponent;
      add_sign <= b_sign;
      add_zero_sign <= 1'b0;
      add_nan <= b_nan;
      add_inf <= b_inf;
      add_inf_sign <= b_sign;
    end else begin
      add_larger <= a_larger ? a_significand : b_significand;
      add_smaller <= a_larger ? b_aligned : a_aligned;
      add_subtract <= subtract;
      add_exponent <= a_larger ? a_exponent : b_exponent;
      add_sign <= a_larger ? a_sign : b_sign;
      add_zero_sign <= a_sign & b_sign;
      add_nan <= a_nan | b_nan | (a_inf & b_inf & subtract);
      add_inf <= a_inf | b_inf;
      add_inf_sign <= a_inf ? a_sign : b_sign;
    end
  end

  // add, with the leading zeros of a difference anticipated from the operands
  logic [EXTENDED-1:0]   larger_extended;
  logic [EXTENDED:0]     total;
  logic [EXTENDED:0]     magnitude;
  logic [EXTENDED-1:0]   indicator;
  logic [SHIFT_BITS-1:0] anticipated;

  assign larger_extended = {add_larger, 3'b000};
  assign total = {1'b0, larger_extended} + {1'b0, add_smaller} + (EXTENDED+1)'(add_subtract);
  assign magnitude = {total[EXTENDED] & ~add_subtract, total[EXTENDED-1:0]};

  // the count is exact or one too large, which the spare top place absorbs, and the set last bit bounds it for a zero difference
  assign indicator[EXTENDED-1] = 1'b0;
  assign indicator[0] = 1'b1;

  for (genvar i = 1; i < EXTENDED - 1; i++) begin : anticipate
    assign indicator[i] = ~(larger_extended[i+1] ^ add_smaller[i+1]) & (larger_extended[i] | add_smaller[i]);
  end

  sfu_leading_zeros #(
    .WIDTH(EXTENDED),
    .COUNT_BITS(SHIFT_BITS)
  ) leading_zeros (
    .value(indicator),
    .count(anticipated)
  );

  // exponent candidates for a rise of 0, 1 or 2 from the top place and the rounding carry
  // the scale is sampled one edge after the operands, and only a shift of 0 or 1 leaves room for a rise to 255
  logic [SHIFT_BITS-1:0] shift;
  logic signed [9:0]     scaled [3];
  logic [2:0]            overflow;

  assign shift = add_subtract ? anticipated : '0;

  for (genvar step = 0; step < 3; step++) begin : limit
    assign scaled[step] = signed'({2'b00, add_exponent}) - signed'({2'b00, scale}) + signed'(10'(step));
    assign overflow[step] = ((shift == 0) & ({1'b0, add_exponent} >= 9'(255 - step))) | ((shift == 1) & ({1'b0, add_exponent} >= 9'(256 - step)));
  end

  logic [EXTENDED:0]     norm_magnitude;
  logic [SHIFT_BITS-1:0] norm_shift;
  logic signed [9:0]     norm_exponent [3];
  logic [2:0]            norm_overflow;
  logic                  norm_sign;
  logic                  norm_zero_sign;
  logic                  norm_nan;
  logic                  norm_inf;
  logic                  norm_inf_sign;

  always_ff @(posedge clk) begin
    norm_magnitude <= magnitude;
    norm_shift <= shift;
    for (int step = 0; step < 3; step++) begin
      norm_exponent[step] <= scaled[step];
    end
    norm_overflow <= overflow;
    norm_sign <= add_sign;
    norm_zero_sign <= add_zero_sign;
    norm_nan <= add_nan;
    norm_inf <= add_inf & ~add_nan;
    norm_inf_sign <= add_inf_sign;
  end

  // after the shift the leading one is in the top place or the one below it
  logic [EXTENDED:0] normalized;
  logic              top;

  assign normalized = norm_magnitude << norm_shift;
  assign top = normalized[EXTENDED];

  // round to nearest even at both places
  logic [22:0] high_fraction;
  logic        high_guard;
  logic        high_sticky;
  logic [23:0] high_rounded;
  logic [22:0] low_fraction;
  logic        low_guard;
  logic        low_sticky;
  logic [23:0] low_rounded;

  assign high_fraction = normalized[EXTENDED-1:EXTENDED-23];
  assign high_guard = normalized[EXTENDED-24];
  assign high_sticky = normalized[EXTENDED-25:0] != '0;
  assign low_fraction = normalized[EXTENDED-2:EXTENDED-24];
  assign low_guard = normalized[EXTENDED-25];
  assign low_sticky = normalized[EXTENDED-26:0] != '0;

  sfu_increment #(
    .WIDTH(23)
  ) high_round (
    .value(high_fraction),
    .carry_in(high_guard & (high_sticky | high_fraction[0])),
    .sum(high_rounded)
  );

  sfu_increment #(
    .WIDTH(23)
  ) low_round (
    .value(low_fraction),
    .carry_in(low_guard & (low_sticky | low_fraction[0])),
    .sum(low_rounded)
  );

  // exponent candidates, lowered by the shift
  logic signed [9:0] lowered [3];
  logic [2:0]        rise;
  logic [2:0]        underflow;

  for (genvar step = 0; step < 3; step++) begin : candidate
    assign lowered[step] = norm_exponent[step] - signed'(10'(norm_shift));
    assign underflow[step] = lowered[step] <= 10'sd0;
  end

  assign rise[0] = ~top & ~low_rounded[23];
  assign rise[1] = top ? ~high_rounded[23] : low_rounded[23];
  assign rise[2] = top & high_rounded[23];

  logic [22:0] fraction;
  logic [7:0]  result_exponent;
  logic        result_overflow;
  logic        result_underflow;
  logic        exact_zero;

  assign fraction = top ? high_rounded[22:0] : low_rounded[22:0];
  assign result_exponent = ({8{rise[0]}} & lowered[0][7:0]) | ({8{rise[1]}} & lowered[1][7:0]) | ({8{rise[2]}} & lowered[2][7:0]);
  assign result_overflow = |(rise & norm_overflow);
  assign result_underflow = |(rise & underflow);
  assign exact_zero = norm_magnitude == '0;

  // the replacement is sampled at the edge that takes the result
  always_ff @(posedge clk) begin
    if (replace) sum <= replacement;
    else if (norm_nan) sum <= 32'h7fc0_0000;
    else if (norm_inf) sum <= {norm_inf_sign, 8'hff, 23'h000000};
    else if (exact_zero) sum <= {norm_zero_sign, 31'h00000000};
    else if (result_overflow) sum <= {norm_sign, 8'hff, 23'h000000};
    else if (result_underflow) sum <= {norm_sign, 31'h00000000};
    else sum <= {norm_sign, result_exponent, fraction};
  end

endmodule
