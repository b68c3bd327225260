module sfu_stats_eval (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        token_valid,
  input  logic [63:0] token_data,
  input  logic        row_mode,
  input  logic [13:0] row_count,
  input  logic [15:0] row_k,
  input  logic [31:0] epsilon,
  output logic        stats_valid,
  output logic [63:0] stats_word
);

  // tokens are at least 16 cycles apart, so each row owns the shared
  // multiplier, adder and polynomial at fixed cycles after its token. phase[n]
  // is high in cycle n of a row, the token being cycle 0. a register loaded
  // from the row registers alone holds its value until cycle 16 plus its depth.
  logic [24:1] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[23:1], token_valid};
    end
  end

  assign stats_valid = phase[24];

  // row registers, held until the next token
  logic [63:0] row_token;
  logic        row_layer_norm;
  logic [13:0] row_elements;
  logic [15:0] row_shift;
  logic [31:0] row_epsilon;

  always_ff @(posedge clk) begin
    if (token_valid) begin
      row_token <= token_data;
      row_layer_norm <= row_mode;
      row_elements <= row_count;
      row_shift <= row_k;
      row_epsilon <= epsilon;
    end
  end

  logic [31:0] first_sum;
  logic [31:0] second_sum;
  logic        row_invalid;

  assign first_sum = row_token[31:0];
  assign second_sum = row_token[63:32];
  assign row_invalid = first_sum[30:23] == 8'hFF || second_sum[30:23] == 8'hFF || row_shift[14:7] == 8'hFF;

  // N = 2^e x m with m in [1, 2), exact since N has at most 9 significant bits
  logic [3:0] count_exponent;
  logic [7:0] count_fraction;

  always_comb begin
    count_exponent = 4'd8;
    count_fraction = row_elements[7:0];
    if (row_elements[13]) begin
      count_exponent = 4'd13;
      count_fraction = row_elements[12:5];
    end else if (row_elements[12]) begin
      count_exponent = 4'd12;
      count_fraction = row_elements[11:4];
    end else if (row_elements[11]) begin
      count_exponent = 4'd11;
      count_fraction = row_elements[10:3];
    end else if (row_elements[10]) begin
      count_exponent = 4'd10;
      count_fraction = row_elements[9:2];
    end else if (row_elements[9]) begin
      count_exponent = 4'd9;
      count_fraction = row_elements[8:1];
    end
  end

  logic [3:0] count_exponent_q;
  logic [7:0] count_fraction_q;

  always_ff @(posedge clk) begin
    count_exponent_q <= count_exponent;
    count_fraction_q <= count_fraction;
  end

  // the variance is formed as m^2 var = S2 m 2^-e - (S1 2^-e)^2, and
  // r = m rsqrt(m^2 var + m^2 eps). the powers of two keep S1^2 and N S2 from
  // overflowing, and 1/N is not needed on this path.
  logic [7:0]  first_exponent;
  logic [31:0] first_scaled;
  logic [31:0] count_scale;

  assign first_exponent = first_sum[30:23] - 8'(count_exponent_q);
  assign count_scale = {1'b0, 8'd127 - 8'(count_exponent_q), count_fraction_q, 15'd0};

  always_comb begin
    if (first_sum[30:23] == 8'hFF) begin
      first_scaled = first_sum;
    end else if (first_sum[30:23] > 8'(count_exponent_q)) begin
      first_scaled = {first_sum[31], first_exponent, first_sum[22:0]};
    end else begin
      first_scaled = {first_sum[31], 31'd0};
    end
  end

  // m^2, exact in 18 bits
  logic [8:0]       count_significand;
  logic [8:0][17:0] square_partial;
  logic [17:0]      square_sum;
  logic [17:0]      square_carry;
  logic [17:0]      fraction_square;

  assign count_significand = {1'b1, count_fraction_q};

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      square_partial[row] = count_significand[row] ? 18'(count_significand) << row : 18'd0;
    end
  end

  sfu_csa_tree #(
    .ROWS  (9),
    .WIDTH (18)
  ) square_tree (
    .rows  (square_partial),
    .sum   (square_sum),
    .carry (square_carry)
  );

  assign fraction_square = square_sum + square_carry;

  logic [31:0] count_square;

  always_ff @(posedge clk) begin
    if (fraction_square[17]) begin
      count_square <= {1'b0, 8'd128, fraction_square[16:0], 6'd0};
    end else begin
      count_square <= {1'b0, 8'd127, fraction_square[15:0], 7'd0};
    end
  end

  // 1/N, rounded exactly, ready in cycle 15
  logic [31:0] inverse_count;

  sfu_stats_inverse count_inverse (
    .clk            (clk),
    .start          (phase[1]),
    .count_fraction (count_fraction),
    .count_exponent (count_exponent_q),
    .inverse        (inverse_count)
  );

  // shared multiplier, issued in cycles 2, 3, 4 and 15 of a layer-norm row
  logic        issue_square;
  logic        issue_second;
  logic        issue_epsilon;
  logic        issue_mean;

  assign issue_square = phase[2] & row_layer_norm;
  assign issue_second = phase[3] & row_layer_norm;
  assign issue_epsilon = phase[4] & row_layer_norm;
  assign issue_mean = phase[15] & row_layer_norm;

  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;
  logic [31:0] product;

  always_ff @(posedge clk) begin
    multiplier_a <= ({32{issue_square}} & first_scaled)
                  | ({32{issue_second}} & second_sum)
                  | ({32{issue_epsilon}} & row_epsilon)
                  | ({32{issue_mean}} & first_sum);
    multiplier_b <= ({32{issue_square}} & first_scaled)
                  | ({32{issue_second}} & count_scale)
                  | ({32{issue_epsilon}} & count_square)
                  | ({32{issue_mean}} & inverse_count);
  end

  sfu_fp32_mul multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // shared adder, issued in cycles 7 and 11. its b register takes -A^2 in
  // cycle 6 and then holds m^2 eps from cycle 8 until the clamp in cycle 15.
  logic        issue_difference;
  logic        issue_total;
  logic [31:0] adder_a;
  logic [31:0] adder_b;
  logic [31:0] sum;

  assign issue_difference = phase[7] & row_layer_norm;
  assign issue_total = phase[11] & row_layer_norm;

  always_ff @(posedge clk) begin
    adder_a <= ({32{issue_difference}} & product)
             | ({32{issue_total}} & sum);
    if (phase[6] && row_layer_norm) begin
      adder_b <= {~product[31], product[30:0]};
    end else if (phase[8] && row_layer_norm) begin
      adder_b <= product;
    end
  end

  sfu_fp32_add adder (
    .clk (clk),
    .a   (adder_a),
    .b   (adder_b),
    .sum (sum)
  );

  // the difference can come out below zero by rounding. it is clamped by
  // taking the scaled epsilon alone, which also leaves a NaN difference alone.
  logic difference_negative;

  always_ff @(posedge clk) begin
    if (phase[11]) begin
      difference_negative <= sum[31];
    end
  end

  logic [31:0] variance_total;

  assign variance_total = difference_negative ? adder_b : sum;

  // values a layer-norm row still needs after its row registers are reloaded
  logic        late_layer_norm;
  logic        late_invalid;
  logic [7:0]  late_fraction;
  logic [15:0] late_shift;

  always_ff @(posedge clk) begin
    if (phase[9]) begin
      late_layer_norm <= row_layer_norm;
      late_invalid <= row_invalid;
      late_fraction <= count_fraction_q;
      late_shift <= row_shift;
    end
  end

  // shared polynomial, reciprocal from cycle 6 of a softmax row and rsqrt from
  // cycle 15 of a layer-norm row
  logic total_odd;

  assign total_odd = !variance_total[23];

  logic        poly_start;
  logic        poly_linear_step;
  logic        poly_scale_step;
  logic [4:0]  poly_segment;
  logic [19:0] poly_offset;
  logic [26:0] poly_value;
  logic [30:0] poly_scaled;

  assign poly_start = (phase[6] & !row_layer_norm) | (phase[15] & row_layer_norm);
  assign poly_linear_step = (phase[8] & !row_layer_norm) | (phase[17] & late_layer_norm);
  assign poly_scale_step = phase[19] & late_layer_norm;
  assign poly_segment = phase[15] ? {total_odd, variance_total[22:19]} : first_sum[22:18];

  always_comb begin
    if (!phase[15]) begin
      poly_offset = {2'd0, first_sum[17:0]};
    end else if (total_odd) begin
      poly_offset = {variance_total[18:0], 1'b0};
    end else begin
      poly_offset = {1'b0, variance_total[18:0]};
    end
  end

  sfu_stats_poly poly (
    .clk          (clk),
    .start        (poly_start),
    .linear_step  (poly_linear_step),
    .scale_step   (poly_scale_step),
    .rsqrt_select (phase[15]),
    .segment      (poly_segment),
    .offset       (poly_offset),
    .scale        ({1'b1, late_fraction}),
    .value        (poly_value),
    .scaled       (poly_scaled)
  );

  // softmax R = 1/S from the polynomial of cycle 11, sign kept
  logic [22:0]       reciprocal_fraction;
  logic              reciprocal_guard;
  logic              reciprocal_sticky;
  logic [1:0]        reciprocal_shift;
  logic [7:0]        sum_exponent;

  assign sum_exponent = first_sum[30:23];

  always_comb begin
    if (poly_value[26]) begin
      reciprocal_fraction = poly_value[25:3];
      reciprocal_guard = poly_value[2];
      reciprocal_sticky = |poly_value[1:0];
      reciprocal_shift = 2'd0;
    end else if (poly_value[25]) begin
      reciprocal_fraction = poly_value[24:2];
      reciprocal_guard = poly_value[1];
      reciprocal_sticky = poly_value[0];
      reciprocal_shift = 2'd1;
    end else begin
      reciprocal_fraction = poly_value[23:1];
      reciprocal_guard = poly_value[0];
      reciprocal_sticky = 1'b0;
      reciprocal_shift = 2'd2;
    end
  end

  logic [22:0]       reciprocal_fraction_q;
  logic              reciprocal_round_q;
  logic signed [9:0] reciprocal_exponent_q;
  logic              sum_zero_q;
  logic              sum_special_q;
  logic              sum_nan_q;

  always_ff @(posedge clk) begin
    reciprocal_fraction_q <= reciprocal_fraction;
    reciprocal_round_q <= reciprocal_guard & (reciprocal_sticky | reciprocal_fraction[0]);
    reciprocal_exponent_q <= 10'sd254 - $signed({2'b00, sum_exponent}) - $signed({8'd0, reciprocal_shift});
    sum_zero_q <= sum_exponent == 8'd0;
    sum_special_q <= sum_exponent == 8'hFF;
    sum_nan_q <= first_sum[22:0] != 23'd0;
  end

  logic [23:0]       reciprocal_rounded;
  logic signed [9:0] reciprocal_exponent;
  logic [31:0]       reciprocal;

  assign reciprocal_rounded = {1'b0, reciprocal_fraction_q} + 24'(reciprocal_round_q);
  assign reciprocal_exponent = reciprocal_exponent_q + $signed({9'd0, reciprocal_rounded[23]});

  always_comb begin
    if (sum_zero_q) begin
      reciprocal = {first_sum[31], 8'hFF, 23'd0};
    end else if (sum_special_q && sum_nan_q) begin
      reciprocal = 32'h7FC0_0000;
    end else if (sum_special_q || reciprocal_exponent <= 10'sd0) begin
      reciprocal = {first_sum[31], 31'd0};
    end else begin
      reciprocal = {first_sum[31], reciprocal_exponent[7:0], reciprocal_rounded[22:0]};
    end
  end

  // mean = K + S1/N from the product of cycle 19, ready in cycle 23
  logic [39:0] mean;

  sfu_stats_mean mean_adder (
    .clk     (clk),
    .addend  (product),
    .shift   (late_shift),
    .invalid (late_invalid),
    .mean    (mean)
  );

  // rsqrt exponent and special cases, taken with the polynomial input
  // 127 - floor((e - 127) / 2) is 191 - floor((e + 1) / 2)
  logic [7:0] total_exponent;
  logic [7:0] total_exponent_half;

  assign total_exponent = variance_total[30:23];
  assign total_exponent_half = {1'b0, total_exponent[7:1]} + 8'(total_exponent[0]);

  // a total that is zero (either sign, or flushed), negative or NaN gives NaN
  logic       root_zero;
  logic       root_invalid;
  logic [7:0] root_base;

  always_ff @(posedge clk) begin
    if (phase[15]) begin
      root_zero <= variance_total == 32'h7F80_0000;
      root_invalid <= (total_exponent == 8'hFF && variance_total[22:0] != 23'd0) || variance_total[31] ||
        total_exponent == 8'd0;
      root_base <= 8'd191 - total_exponent_half;
    end
  end

  // r = m rsqrt(m^2 (var + eps)) from the product of cycle 22, 16 fraction bits
  logic [15:0] root_fraction;
  logic        root_guard;
  logic        root_sticky;
  logic [1:0]  root_shift;

  always_comb begin
    if (poly_scaled[30]) begin
      root_fraction = poly_scaled[29:14];
      root_guard = poly_scaled[13];
      root_sticky = |poly_scaled[12:0];
      root_shift = 2'd0;
    end else if (poly_scaled[29]) begin
      root_fraction = poly_scaled[28:13];
      root_guard = poly_scaled[12];
      root_sticky = |poly_scaled[11:0];
      root_shift = 2'd1;
    end else begin
      root_fraction = poly_scaled[27:12];
      root_guard = poly_scaled[11];
      root_sticky = |poly_scaled[10:0];
      root_shift = 2'd2;
    end
  end

  logic [15:0] root_fraction_q;
  logic        root_round_q;
  logic [7:0]  root_exponent_q;

  always_ff @(posedge clk) begin
    root_fraction_q <= root_fraction;
    root_round_q <= root_guard & (root_sticky | root_fraction[0]);
    root_exponent_q <= root_base - 8'(root_shift);
  end

  logic [16:0] root_rounded;
  logic [23:0] root;

  assign root_rounded = {1'b0, root_fraction_q} + 17'(root_round_q);

  always_comb begin
    if (late_invalid || root_invalid) begin
      root = {8'hFF, 16'h8000};
    end else if (root_zero) begin
      root = 24'd0;
    end else begin
      root = {root_exponent_q + 8'(root_rounded[16]), root_rounded[15:0]};
    end
  end

  // the word is built in place. the next row writes it no earlier than its
  // cycle 13, which is cycle 29 of this row.
  always_ff @(posedge clk) begin
    if (phase[12] && !row_layer_norm) begin
      stats_word <= {16'd0, reciprocal, row_token[47:32]};
    end
    if (phase[23] && late_layer_norm) begin
      stats_word <= {root, mean};
    end
  end

endmodule
