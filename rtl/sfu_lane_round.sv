module sfu_lane_round (
  input  logic [31:0]       value,
  input  logic signed [9:0] scale,
  output logic [15:0]       result
);

  logic              sign;
  logic [7:0]        exponent;
  logic              nan;
  logic              inf;
  logic              zero;
  logic              round_up;
  logic [7:0]        rounded;
  logic signed [9:0] biased;
  logic signed [9:0] biased_next;
  logic signed [9:0] result_exponent;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign nan = (exponent == 8'hff) & (value[22:0] != '0);
  assign inf = (exponent == 8'hff) & (value[22:0] == '0);
  assign zero = exponent == 8'h00;

  // nearest even at the seventh fraction bit
  assign round_up = value[15] & ((value[14:0] != '0) | value[16]);

  sfu_increment #(
    .WIDTH(7)
  ) round_increment (
    .value(value[22:16]),
    .carry_in(round_up),
    .sum(rounded)
  );

  assign biased = signed'({2'b00, exponent}) + scale;
  assign biased_next = biased + 10'sd1;
  assign result_exponent = rounded[7] ? biased_next : biased;

  logic underflow;
  logic overflow;

  assign underflow = zero | (result_exponent <= 10'sd0);
  assign overflow = inf | (result_exponent >= 10'sd255);
  assign result = nan ? 16'h7fc0 : (underflow ? {sign, 15'h0000} : (overflow ? {sign, 8'hff, 7'h00} : {sign, result_exponent[7:0], rounded[6:0]}));

endmodule
