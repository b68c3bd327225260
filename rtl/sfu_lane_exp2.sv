module sfu_lane_exp2 (
  input  logic        clk,
  input  logic [23:0] fraction,
  input  logic        force_nan,
  input  logic        force_zero,
  output logic [31:0] power
);

  // segment lookup and the square of the top of t
  logic [27:0]        c0;
  logic signed [23:0] c1;
  logic signed [15:0] c2;
  logic [10:0]        t_high;
  logic [10:0][21:0]  square_rows;
  logic [21:10]       square_sum;
  logic [21:10]       square_carry;

  sfu_exp2_coeff coefficients (
    .segment(fraction[23:19]),
    .c0(c0),
    .c1(c1),
    .c2(c2)
  );

  assign t_high = fraction[18:8];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      square_rows[i] = t_high[i] ? 22'(t_high) << i : '0;
    end
  end

  sfu_csa_tree #(
    .ROWS(11),
    .WIDTH(22),
    .DROP(10)
  ) square_tree (
    .rows(square_rows),
    .sum(square_sum),
    .carry(square_carry)
  );

  logic [27:0]        lookup_c0;
  logic [23:0]        lookup_c1;
  logic signed [15:0] lookup_c2;
  logic [18:0]        lookup_t;
  logic [11:0]        lookup_square_sum;
  logic [11:0]        lookup_square_carry;

  // c1 is offset by 2^23 so that every row of its product is positive
  always_ff @(posedge clk) begin
    lookup_c0 <= c0;
    lookup_c1 <= {~c1[23], c1[22:0]};
    lookup_c2 <= c2;
    lookup_t <= fraction[18:0];
    lookup_square_sum <= square_sum;
    lookup_square_carry <= square_carry;
  end

  // linear term in carry-save form, t squared in binary
  logic [18:0][42:0] linear_rows;
  logic [42:18]      linear_sum;
  logic [42:18]      linear_carry;

  always_comb begin
    for (int i = 0; i < 19; i++) begin
      linear_rows[i] = lookup_t[i] ? 43'(lookup_c1) << i : '0;
    end
  end

  sfu_csa_tree #(
    .ROWS(19),
    .WIDTH(43),
    .DROP(18)
  ) linear_tree (
    .rows(linear_rows),
    .sum(linear_sum),
    .carry(linear_carry)
  );

  logic [27:0]        term_c0;
  logic signed [15:0] term_c2;
  logic [18:0]        term_t;
  logic [11:0]        term_square;
  logic [24:0]        term_linear_sum;
  logic [24:0]        term_linear_carry;

  always_ff @(posedge clk) begin
    term_c0 <= lookup_c0;
    term_c2 <= lookup_c2;
    term_t <= lookup_t;
    term_square <= lookup_square_sum + lookup_square_carry;
    term_linear_sum <= linear_sum;
    term_linear_carry <= linear_carry;
  end

  // all terms in units of 2^-28, modulo 2^32
  logic [15:0][31:0] sum_rows;
  logic [31:0]       polynomial_sum;
  logic [31:0]       polynomial_carry;

  always_comb begin
    sum_rows[0] = {2'b00, term_c0, 2'b01};
    sum_rows[1] = ~(32'(term_t) << 5);
    sum_rows[2] = 32'(term_linear_sum);
    sum_rows[3] = 32'(term_linear_carry);
    for (int i = 0; i < 12; i++) begin
      sum_rows[4+i] = term_square[i] ? (32'(term_c2) << i) >>> 8 : '0;
    end
  end

  sfu_csa_tree #(
    .ROWS(16),
    .WIDTH(32)
  ) sum_tree (
    .rows(sum_rows),
    .sum(polynomial_sum),
    .carry(polynomial_carry)
  );

  logic [31:0] result_sum;
  logic [31:0] result_carry;

  always_ff @(posedge clk) begin
    result_sum <= polynomial_sum;
    result_carry <= polynomial_carry;
  end

  // value in [0.5, 4) to FP32, truncated
  logic [25:0] value;

  assign value = 26'((result_sum + result_carry) >> 4);

  // a NaN or +inf element gives NaN and -inf gives zero
  always_ff @(posedge clk) begin
    if (force_nan) power <= 32'h7fc0_0000;
    else if (force_zero) power <= 32'h0000_0000;
    else if (value[25]) power <= {1'b0, 8'd128, value[24:2]};
    else if (value[24]) power <= {1'b0, 8'd127, value[23:1]};
    else power <= {1'b0, 8'd126, value[22:0]};
  end

endmodule
