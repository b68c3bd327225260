module sfu_float_add #(
  parameter int FRACTION = 23
) (
  input  logic                  clk,
  input  logic [FRACTION+8:0]   a,
  input  logic [FRACTION+8:0]   b,
  output logic [31:0]           sum
);

  localparam int WIDTH = FRACTION + 9;
  localparam int SIGNIFICAND = FRACTION + 1;
  localparam int EXTENDED = SIGNIFICAND + 3;
  localparam int SHIFT_BITS = (EXTENDED < 32) ? 5 : 6;
  localparam int PAD = (1 << SHIFT_BITS) - 1;
  localparam int COUNT_BITS = SHIFT_BITS + 1;

  // unpack
  logic                a_sign;
  logic                b_sign;
  logic [7:0]          a_exponent;
  logic [7:0]          b_exponent;
  logic [FRACTION-1:0] a_fraction;
  logic [FRACTION-1:0] b_fraction;
  logic                a_nan;
  logic                b_nan;
  logic                a_inf;
  logic                b_inf;

  assign a_sign = a[WIDTH-1];
  assign b_sign = b[WIDTH-1];
  assign a_exponent = a[WIDTH-2:FRACTION];
  assign b_exponent = b[WIDTH-2:FRACTION];
  assign a_fraction = a[FRACTION-1:0];
  assign b_fraction = b[FRACTION-1:0];
  assign a_nan = (a_exponent == 8'hff) & (a_fraction != '0);
  assign b_nan = (b_exponent == 8'hff) & (b_fraction != '0);
  assign a_inf = (a_exponent == 8'hff) & (a_fraction == '0);
  assign b_inf = (b_exponent == 8'hff) & (b_fraction == '0);

  // exponent difference now, operand swap in the next stage
  logic a_exponent_larger;

  assign a_exponent_larger = a_exponent >= b_exponent;

  logic [SIGNIFICAND-1:0] align_a;
  logic [SIGNIFICAND-1:0] align_b;
  logic                   align_a_larger;
  logic [7:0]             align_exponent;
  logic [7:0]             align_shift;
  logic                   align_a_sign;
  logic                   align_b_sign;
  logic                   align_subtract;
  logic                   align_zero_sign;
  logic                   align_nan;
  logic                   align_inf;
  logic                   align_inf_sign;

  always_ff @(posedge clk) begin
    align_a <= (a_exponent == 8'h00) ? '0 : {1'b1, a_fraction};
    align_b <= (b_exponent == 8'h00) ? '0 : {1'b1, b_fraction};
    align_a_larger <= a[WIDTH-2:0] >= b[WIDTH-2:0];
    align_exponent <= a_exponent_larger ? a_exponent : b_exponent;
    align_shift <= a_exponent_larger ? a_exponent - b_exponent : b_exponent - a_exponent;
    align_a_sign <= a_sign;
    align_b_sign <= b_sign;
    align_subtract <= a_sign ^ b_sign;
    align_zero_sign <= a_sign & b_sign;
    align_nan <= a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
    align_inf <= a_inf | b_inf;
    align_inf_sign <= a_inf ? a_sign : b_sign;
  end

  logic [SIGNIFICAND-1:0] larger;
  logic [SIGNIFICAND-1:0] smaller;

  assign larger = align_a_larger ? align_a : align_b;
  assign smaller = align_a_larger ? align_b : align_a;

  // far path with any alignment and at most one place of normalization
  logic [SHIFT_BITS-1:0]      shift;
  logic [SIGNIFICAND+PAD-1:0] shifted;
  logic [EXTENDED-1:0]        aligned;
  logic [EXTENDED:0]          far_sum;

  assign shift = (align_shift[7:SHIFT_BITS] != '0) ? '1 : align_shift[SHIFT_BITS-1:0];
  assign shifted = {smaller, {PAD{1'b0}}} >> shift;
  assign aligned = {shifted[SIGNIFICAND+PAD-1:PAD-2], |shifted[PAD-3:0]};

  assign far_sum = align_subtract ? {1'b0, larger, 3'b000} - {1'b0, aligned} : {1'b0, larger, 3'b000} + {1'b0, aligned};

  // near path for operands at most one place apart, with any cancellation
  logic [SIGNIFICAND:0]  near_difference;
  logic [COUNT_BITS-1:0] near_zeros;

  assign near_difference = {larger, 1'b0} - (align_shift[0] ? {1'b0, smaller} : {smaller, 1'b0});

  sfu_leading_zeros #(
    .WIDTH(SIGNIFICAND + 1),
    .COUNT_BITS(COUNT_BITS)
  ) leading_zeros (
    .value(near_difference),
    .count(near_zeros)
  );

  logic [EXTENDED:0]     norm_far;
  logic [SIGNIFICAND:0]  norm_near;
  logic [COUNT_BITS-1:0] norm_zeros;
  logic                  norm_near_possible;
  logic signed [9:0]     norm_exponent;
  logic                  norm_sign;
  logic                  norm_zero_sign;
  logic                  norm_nan;
  logic                  norm_inf;
  logic                  norm_inf_sign;

  always_ff @(posedge clk) begin
    norm_far <= far_sum;
    norm_near <= near_difference;
    norm_zeros <= near_zeros;
    norm_near_possible <= align_subtract & (align_shift[7:1] == 7'h00);
    norm_exponent <= signed'({2'b00, align_exponent});
    norm_sign <= align_a_larger ? align_a_sign : align_b_sign;
    norm_zero_sign <= align_zero_sign;
    norm_nan <= align_nan;
    norm_inf <= align_inf & ~align_nan;
    norm_inf_sign <= align_inf_sign;
  end

  // the near path is taken when its result lost its leading place
  logic                  use_near;
  logic [SIGNIFICAND+2:0] near_normalized;
  logic [22:0]           near_fraction;
  logic                  near_guard;
  logic                  near_sticky;
  logic signed [9:0]     near_exponent;
  logic [22:0]           far_fraction;
  logic                  far_guard;
  logic                  far_sticky;
  logic signed [9:0]     far_exponent;

  assign use_near = norm_near_possible & ~norm_near[SIGNIFICAND];

  assign near_normalized = {norm_near, 2'b00} << norm_zeros;
  assign near_fraction = near_normalized[SIGNIFICAND+1:SIGNIFICAND-21];
  assign near_guard = near_normalized[SIGNIFICAND-22];
  assign near_sticky = |near_normalized[SIGNIFICAND-23:0];
  assign near_exponent = norm_exponent - signed'(10'(norm_zeros));

  logic far_carry;
  logic far_normal;

  assign far_carry = norm_far[EXTENDED];
  assign far_normal = norm_far[EXTENDED-1];
  assign far_fraction = far_carry ? norm_far[EXTENDED-1:EXTENDED-23] : (far_normal ? norm_far[EXTENDED-2:EXTENDED-24] : norm_far[EXTENDED-3:EXTENDED-25]);
  assign far_guard = far_carry ? norm_far[EXTENDED-24] : (far_normal ? norm_far[EXTENDED-25] : norm_far[EXTENDED-26]);
  assign far_sticky = far_carry ? |norm_far[EXTENDED-25:0] : (far_normal ? |norm_far[EXTENDED-26:0] : |norm_far[EXTENDED-27:0]);
  assign far_exponent = far_carry ? norm_exponent + 10'sd1 : (far_normal ? norm_exponent : norm_exponent - 10'sd1);

  // round to nearest even
  logic [22:0]       fraction;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_next;
  logic [7:0]        result_exponent;
  logic              underflow;
  logic              overflow;
  logic              exact_zero;

  assign fraction = use_near ? near_fraction : far_fraction;
  assign round_up = use_near ? near_guard & (near_sticky | near_fraction[0]) : far_guard & (far_sticky | far_fraction[0]);
  assign exponent = use_near ? near_exponent : far_exponent;
  assign exponent_next = use_near ? near_exponent + 10'sd1 : far_exponent + 10'sd1;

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
  assign exact_zero = use_near ? norm_near == '0 : norm_far == '0;

  always_ff @(posedge clk) begin
    if (norm_nan) sum <= 32'h7fc0_0000;
    else if (norm_inf) sum <= {norm_inf_sign, 8'hff, 23'h000000};
    else if (exact_zero) sum <= {norm_zero_sign, 31'h00000000};
    else if (underflow) sum <= {norm_sign, 31'h00000000};
    else if (overflow) sum <= {norm_sign, 8'hff, 23'h000000};
    else sum <= {norm_sign, result_exponent, rounded[22:0]};
  end

endmodule
