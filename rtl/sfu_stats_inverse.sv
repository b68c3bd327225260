module sfu_stats_inverse (
  input  logic        clk,
  input  logic        start,
  input  logic [7:0]  count_fraction,
  input  logic [3:0]  count_exponent,
  output logic [31:0] inverse
);

  // 1/N is 2^-e / m with m = q / 256. the quotient of 2^33 by q is formed two
  // bits a cycle and is complete 14 cycles after start. count_fraction is
  // taken in the start cycle, count_exponent at the end.
  logic [8:0]  divisor;
  logic [10:0] divisor_triple;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= {1'b1, count_fraction};
      divisor_triple <= 11'({1'b1, count_fraction}) + 11'({1'b1, count_fraction, 1'b0});
    end
  end

  // radix 4, the three trial subtractions formed side by side
  logic [8:0]  remainder;
  logic [10:0] shifted;
  logic [1:0]  digit;
  logic [8:0]  remainder_next;

  assign shifted = {remainder, 2'd0};

  always_comb begin
    if (shifted >= divisor_triple) begin
      digit = 2'd3;
      remainder_next = 9'(shifted - divisor_triple);
    end else if (shifted >= 11'({divisor, 1'b0})) begin
      digit = 2'd2;
      remainder_next = 9'(shifted - 11'({divisor, 1'b0}));
    end else if (shifted >= 11'(divisor)) begin
      digit = 2'd1;
      remainder_next = 9'(shifted - 11'(divisor));
    end else begin
      digit = 2'd0;
      remainder_next = shifted[8:0];
    end
  end

  logic [24:0] quotient;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 9'd128;
    end else begin
      remainder <= remainder_next;
    end
    quotient <= {quotient[22:0], digit};
  end

  // only q = 256 leaves bit 24 clear, its quotient being exactly 2^25. no
  // other q rounds up into the next binade or gives a tie.
  logic [22:0] fraction_rounded;

  assign fraction_rounded = quotient[23:1] + 23'(quotient[0]);

  always_comb begin
    if (!quotient[24]) begin
      inverse = {1'b0, 8'd127 - 8'(count_exponent), 23'd0};
    end else begin
      inverse = {1'b0, 8'd126 - 8'(count_exponent), fraction_rounded};
    end
  end

endmodule
