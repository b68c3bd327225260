module sfu_stats_poly (
  input  logic        clk,
  input  logic        start,
  input  logic        linear_step,
  input  logic        scale_step,
  input  logic        rsqrt_select,
  input  logic [4:0]  segment,
  input  logic [19:0] offset,
  input  logic [8:0]  scale,
  output logic [26:0] value,
  output logic [30:0] scaled
);

  // one multiplier evaluates p = c0 + t (c1 + c2 t), with t = offset / 2^23,
  // in two passes and then multiplies p by the scale. the caller strobes
  // start, linear_step and scale_step 2 cycles apart and keeps two evaluations
  // from overlapping.
  logic [27:0]        recip_c0;
  logic signed [23:0] recip_c1;
  logic signed [15:0] recip_c2;
  logic [27:0]        rsqrt_c0;
  logic signed [23:0] rsqrt_c1;
  logic signed [15:0] rsqrt_c2;

  sfu_recip_coeff recip_table (
    .segment (segment),
    .c0      (recip_c0),
    .c1      (recip_c1),
    .c2      (recip_c2)
  );

  sfu_rsqrt_coeff rsqrt_table (
    .segment (segment),
    .c0      (rsqrt_c0),
    .c1      (rsqrt_c1),
    .c2      (rsqrt_c2)
  );

  // c0 is below 2 in both tables, so 27 bits hold it
  logic [26:0] c0_held;
  logic [23:0] c1_held;
  logic [19:0] offset_held;

  always_ff @(posedge clk) begin
    if (start) begin
      c0_held <= 27'(rsqrt_select ? rsqrt_c0 : recip_c0);
      c1_held <= rsqrt_select ? rsqrt_c1 : recip_c1;
      offset_held <= offset;
    end
  end

  // operands, the multiplicand signed
  logic [23:0] multiplicand;
  logic [19:0] multiplier;
  logic [45:0] product_sum;
  logic [45:0] product_carry;
  logic [23:0] linear;
  logic [26:0] polynomial;

  always_ff @(posedge clk) begin
    multiplicand <= ({24{start}} & 24'(rsqrt_select ? rsqrt_c2 : recip_c2))
                  | ({24{linear_step}} & linear)
                  | ({24{scale_step}} & {1'b0, polynomial[26:4]});
    multiplier <= ({20{start}} & offset)
                | ({20{linear_step}} & offset_held)
                | ({20{scale_step}} & 20'(scale));
  end

  // partial products, sign extended, reduced to carry-save form
  logic [19:0][45:0] partial;
  logic [45:0]       tree_sum;
  logic [45:0]       tree_carry;

  always_comb begin
    for (int row = 0; row < 20; row++) begin
      partial[row] = multiplier[row] ? 46'($signed(multiplicand)) << row : 46'd0;
    end
  end

  sfu_csa_tree #(
    .ROWS  (20),
    .WIDTH (46)
  ) tree (
    .rows  (partial),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  // c1 + c2 t at 2^-22 from a product at 2^-37, c0 + (c1 + c2 t) t at 2^-26
  // from a product at 2^-45. each half of the carry-save pair is truncated, so
  // both sums can come out one unit low.
  assign linear = c1_held + product_sum[38:15] + product_carry[38:15];
  assign polynomial = c0_held + product_sum[45:19] + product_carry[45:19];

  always_ff @(posedge clk) begin
    value <= polynomial;
    scaled <= 31'(product_sum + product_carry);
  end

endmodule
