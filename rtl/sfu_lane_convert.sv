module sfu_lane_convert (
  input  logic               clk,
  input  logic [15:0]        x,
  output logic signed [15:0] floor_x,
  output logic signed [15:0] ceil_x,
  output logic [23:0]        fraction,
  output logic               not_finite,
  output logic               negative_inf
);

  // magnitude as fixed point with 31 fraction bits
  logic [7:0]  exponent;
  logic [7:0]  significand;
  logic        in_range;
  logic [5:0]  shift;
  logic [45:0] magnitude;

  assign exponent = x[14:7];
  assign significand = {exponent != 8'h00, x[6:0]};
  assign in_range = exponent >= 8'd103;
  assign shift = 6'(exponent - 8'd103);
  assign magnitude = in_range ? 46'(significand) << shift : '0;

  logic [14:0] integer_part;
  logic [23:0] fraction_part;
  logic        sticky;
  logic        negative;
  logic        clamp;
  logic        nan_or_inf;
  logic        infinity;

  always_ff @(posedge clk) begin
    integer_part <= magnitude[45:31];
    fraction_part <= magnitude[30:7];
    sticky <= in_range ? magnitude[6:0] != 7'h00 : exponent != 8'h00;
    negative <= x[15];
    clamp <= (exponent >= 8'd142) & (exponent != 8'hff);
    nan_or_inf <= exponent == 8'hff;
    infinity <= (exponent == 8'hff) & (x[6:0] == 7'h00);
  end

  // a negative value is the complement of its magnitude, plus one when nothing lies below 2^-24
  logic        inexact;
  logic [15:0] integer_plus_one;
  logic [15:0] complement_plus_one;
  logic [15:0] integer_negated;
  logic [24:0] fraction_negated;
  logic        exact_carry;

  assign inexact = sticky | (fraction_part != 24'h000000);

  sfu_increment #(
    .WIDTH(15)
  ) integer_increment (
    .value(integer_part),
    .carry_in(1'b1),
    .sum(integer_plus_one)
  );

  sfu_increment #(
    .WIDTH(15)
  ) integer_negate (
    .value(~integer_part),
    .carry_in(1'b1),
    .sum(complement_plus_one)
  );

  sfu_increment #(
    .WIDTH(24)
  ) fraction_negate (
    .value(~fraction_part),
    .carry_in(~sticky),
    .sum(fraction_negated)
  );

  assign integer_negated = {~complement_plus_one[15], complement_plus_one[14:0]};
  assign exact_carry = fraction_negated[24];

  always_ff @(posedge clk) begin
    if (nan_or_inf) begin
      floor_x <= 16'sd0;
      ceil_x <= 16'sd0;
      fraction <= 24'h000000;
    end else if (clamp) begin
      floor_x <= negative ? -16'sd32768 : 16'sd32767;
      ceil_x <= negative ? -16'sd32768 : 16'sd32767;
      fraction <= 24'h000000;
    end else if (negative) begin
      floor_x <= exact_carry ? signed'(integer_negated) : signed'({1'b1, ~integer_part});
      ceil_x <= signed'(integer_negated);
      fraction <= fraction_negated[23:0];
    end else begin
      floor_x <= signed'({1'b0, integer_part});
      ceil_x <= inexact ? signed'(integer_plus_one) : signed'({1'b0, integer_part});
      fraction <= fraction_part;
    end
    not_finite <= nan_or_inf & ~(infinity & negative);
    negative_inf <= infinity & negative;
  end

endmodule
