module sfu_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] in_data,
  input  logic        seq_valid,
  input  logic        seq_row_end,
  input  logic        seq_pass,
  input  logic        seq_mode,
  input  logic        seq_row_first,
  input  logic        seq_beat_odd,
  input  logic [15:0] seq_k,
  input  logic [63:0] stats_word,
  input  logic [63:0] gb_word,
  output logic        partial_valid,
  output logic [63:0] partial_data,
  output logic [15:0] out_data
);

  // beat control by rank, rank n+2 arrives from the partition
  logic        pass_one_in;
  logic        pass_two_in;
  logic [21:3] pass_one;
  logic [19:3] pass_two;
  logic [17:3] layer_norm;
  logic [13:3] row_first;
  logic [21:3] row_last;
  logic [4:3]  beat_odd;

  assign pass_one_in = seq_valid & ~seq_pass;
  assign pass_two_in = seq_valid & seq_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_one <= '0;
      pass_two <= '0;
    end else begin
      pass_one <= {pass_one[20:3], pass_one_in};
      pass_two <= {pass_two[18:3], pass_two_in};
    end
  end

  always_ff @(posedge clk) begin
    layer_norm <= {layer_norm[16:3], seq_mode};
    row_first <= {row_first[12:3], seq_row_first};
    row_last <= {row_last[20:3], seq_row_end};
    beat_odd <= {beat_odd[3], seq_beat_odd};
  end

  logic [13:9]  row_start_one;
  logic         load_subtrahend;
  logic         load_maximum;
  logic         load_rsqrt;
  logic         load_reciprocal;
  logic [10:5]  softmax_beat;
  logic [10:3]  layer_norm_beat;
  logic         drain_mode_load;
  logic         drain_hold_load;
  logic         partial_next;

  assign row_start_one = pass_one[13:9] & row_first[13:9];
  assign load_subtrahend = pass_two[4] & row_first[4];
  assign load_maximum = pass_two[6] & row_first[6];
  assign load_rsqrt = pass_two[7] & row_first[7];
  assign load_reciprocal = pass_two[10] & row_first[10];
  assign softmax_beat = (pass_one[10:5] | pass_two[10:5]) & ~layer_norm[10:5];
  assign layer_norm_beat = (pass_one[10:3] | pass_two[10:3]) & layer_norm[10:3];
  assign drain_mode_load = pass_one[12] & row_last[12];
  assign drain_hold_load = (pass_one[13] & row_last[13]) | (pass_one[15] & row_last[15]);
  assign partial_next = pass_one[21] & row_last[21];

  // clock gates, each enabled while a beat of its own kind is in the stages it clocks
  logic front_active;
  logic exp_active;
  logic center_active;
  logic accumulate_active;
  logic output_active;
  logic exp_clk;
  logic center_clk;
  logic accumulate_clk;
  logic output_clk;

  assign front_active = seq_valid & seq_mode;
  assign exp_active = |softmax_beat;
  assign center_active = front_active | (|layer_norm_beat);
  assign accumulate_active = |pass_one[21:9];
  assign output_active = |pass_two[18:4];

  sfu_clock_gate exp_gate (
    .clk(clk),
    .enable(exp_active),
    .scan_en(scan_en),
    .gated_clk(exp_clk)
  );

  sfu_clock_gate center_gate (
    .clk(clk),
    .enable(center_active),
    .scan_en(scan_en),
    .gated_clk(center_clk)
  );

  sfu_clock_gate accumulate_gate (
    .clk(clk),
    .enable(accumulate_active),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  sfu_clock_gate output_gate (
    .clk(clk),
    .enable(output_active),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  // element delay to the first arithmetic stage at n+5
  logic [15:0] element [1:5];

  always_ff @(posedge clk) begin
    element[1] <= in_data;
    for (int i = 2; i <= 5; i++) begin
      element[i] <= element[i-1];
    end
  end

  // statistics of the row, each field taken where its beat first needs it
  logic [39:0]        subtrahend;
  logic [15:0]        shift_k [3:4];
  logic signed [15:0] row_maximum;
  logic [31:0]        row_rsqrt;
  logic [31:0]        row_reciprocal;

  always_ff @(posedge center_clk) begin
    shift_k[3] <= seq_k;
    shift_k[4] <= shift_k[3];
    if (pass_one[4]) subtrahend <= {shift_k[4], 24'h000000};
    else if (load_subtrahend) subtrahend <= stats_word[39:0];
  end

  always_ff @(posedge output_clk) begin
    if (load_maximum) row_maximum <= signed'(stats_word[15:0]);
    if (load_rsqrt) row_rsqrt <= {1'b0, stats_word[63:40], 7'h00};
    if (load_reciprocal) row_reciprocal <= stats_word[47:16];
  end

  // gamma and beta of the beat, taken at n+5 before the partition reloads them
  logic [15:0] gamma [5:10];
  logic [15:0] beta [5:14];

  always_ff @(posedge output_clk) begin
    gamma[5] <= beat_odd[4] ? gb_word[47:32] : gb_word[15:0];
    beta[5] <= beat_odd[4] ? gb_word[63:48] : gb_word[31:16];
    for (int i = 6; i <= 10; i++) begin
      gamma[i] <= gamma[i-1];
    end
    for (int i = 6; i <= 14; i++) begin
      beta[i] <= beta[i-1];
    end
  end

  // softmax front with floor, ceiling and fraction at n+7 and 2^f at n+11
  logic signed [15:0] converted_floor;
  logic signed [15:0] converted_ceil;
  logic               converted_not_finite;
  logic               converted_negative_inf;
  logic signed [15:0] floor_x [8:10];
  logic signed [15:0] ceil_x [8:9];
  logic [23:0]        fraction;
  logic               not_finite [8:10];
  logic               negative_inf [8:10];
  logic [31:0]        power;

  sfu_lane_convert convert (
    .clk(exp_clk),
    .x(element[5]),
    .floor_x(converted_floor),
    .ceil_x(converted_ceil),
    .fraction(fraction),
    .not_finite(converted_not_finite),
    .negative_inf(converted_negative_inf)
  );

  always_ff @(posedge exp_clk) begin
    floor_x[8] <= converted_floor;
    ceil_x[8] <= converted_ceil;
    not_finite[8] <= converted_not_finite;
    negative_inf[8] <= converted_negative_inf;
    for (int i = 9; i <= 10; i++) begin
      floor_x[i] <= floor_x[i-1];
    end
    ceil_x[9] <= ceil_x[8];
    for (int i = 9; i <= 10; i++) begin
      not_finite[i] <= not_finite[i-1];
      negative_inf[i] <= negative_inf[i-1];
    end
  end

  sfu_lane_exp2 exp2 (
    .clk(exp_clk),
    .fraction(fraction),
    .force_nan(not_finite[10]),
    .force_zero(negative_inf[10]),
    .power(power)
  );

  // layer-norm front with x - K or x - mean at the width of the mean, and its product at n+11
  logic [31:0] difference;
  logic [31:0] difference_delay [9:11];
  logic [31:0] product;

  sfu_float_add #(
    .FRACTION(31)
  ) center (
    .clk(center_clk),
    .a({element[5], 24'h000000}),
    .b({~subtrahend[39], subtrahend[38:0]}),
    .clear(1'b0),
    .scale(8'h00),
    .replace(1'b0),
    .replacement(32'h0000_0000),
    .sum(difference)
  );

  always_ff @(posedge center_clk) begin
    difference_delay[9] <= difference;
    difference_delay[10] <= difference_delay[9];
    difference_delay[11] <= difference_delay[10];
  end

  sfu_fp32_mul scale_multiplier (
    .clk(center_clk),
    .a(difference),
    .b(pass_two[8] ? row_rsqrt : difference),
    .product(product)
  );

  // running maximum, one per interleaved slot, in a ring of three registers
  logic signed [15:0] maximum_ring [10:12];
  logic signed [15:0] maximum_old;
  logic signed [15:0] maximum_new;
  logic               moves_maximum;
  logic               slot_start_one;

  assign slot_start_one = |row_start_one[11:9];
  assign maximum_old = slot_start_one ? -16'sd32768 : maximum_ring[12];
  assign moves_maximum = pass_one[9] & ~layer_norm[9] & ~not_finite[9] & ~negative_inf[9];
  assign maximum_new = (moves_maximum && ceil_x[9] > maximum_old) ? ceil_x[9] : maximum_old;

  always_ff @(posedge accumulate_clk) begin
    maximum_ring[10] <= maximum_new;
    maximum_ring[11] <= maximum_ring[10];
    maximum_ring[12] <= maximum_ring[11];
  end

  // the slot sum is rescaled by the rise of its maximum
  // a slot that starts a row takes no rescale, so that the sum leaving it for the drain is unscaled
  logic signed [16:0] rise;
  logic [7:0]         rescale;

  assign rise = 17'(ceil_x[9]) - 17'(maximum_ring[12]);

  always_ff @(posedge accumulate_clk) begin
    if (slot_start_one | ~moves_maximum | (rise <= 17'sd0)) rescale <= 8'h00;
    else if (rise > 17'sd255) rescale <= 8'hff;
    else rescale <= rise[7:0];
  end

  // exponent offset of the new term
  logic signed [16:0] offset;
  logic signed [8:0]  term_shift;

  assign offset = 17'(floor_x[10]) - 17'(maximum_ring[10]);

  always_ff @(posedge accumulate_clk) begin
    term_shift <= (offset < -17'sd255) ? -9'sd255 : offset[8:0];
  end

  // term 2^f * 2^(floor(x) - M), flushed below 2^-126
  logic signed [9:0] term_exponent;
  logic [31:0]       term;

  assign term_exponent = signed'({2'b00, power[30:23]}) + 10'(term_shift);

  logic term_special;
  logic term_zero;

  assign term_special = power[30:23] == 8'hff;
  assign term_zero = (power[30:23] == 8'h00) | (term_exponent <= 10'sd0);
  assign term = term_special ? power : (term_zero ? 32'h0000_0000 : {1'b0, term_exponent[7:0], power[22:0]});

  // accumulator inputs, zero when no pass-1 beat is in the slot
  logic [31:0] addend_first;
  logic [31:0] addend_second;

  always_ff @(posedge accumulate_clk) begin
    if (!pass_one[11]) addend_first <= 32'h0000_0000;
    else if (layer_norm[11]) addend_first <= difference_delay[11];
    else addend_first <= term;
    addend_second <= (pass_one[11] & layer_norm[11]) ? product : 32'h0000_0000;
  end

  // interleaved sums, each adder and its feedback form a loop of three slots
  // the first adder applies the rescale to the sum it returns, and a slot start clears the fed-back sum inside the adders,
  // so the loop holds only the adder's first stage
  logic [31:0] sum_first;
  logic [31:0] sum_second;
  logic        slot_start_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) slot_start_ring <= 1'b0;
    else slot_start_ring <= |row_start_one[13:11];
  end

  // maximum of each slot, aligned with its sum
  logic signed [15:0] maximum_aligned [13:14];

  always_ff @(posedge accumulate_clk) begin
    maximum_aligned[13] <= maximum_ring[12];
    maximum_aligned[14] <= maximum_aligned[13];
  end

  // in softmax the second adder, which has no addend, returns the slot maximum in its high word instead
  // the mode follows the row whose first sum leaves the adder next, which is after the drain of the row before
  logic accumulate_layer_norm;

  always_ff @(posedge accumulate_clk) begin
    if (row_start_one[13]) accumulate_layer_norm <= layer_norm[13];
  end

  sfu_float_add #(
    .FRACTION(23)
  ) first_adder (
    .clk(accumulate_clk),
    .a(sum_first),
    .b(addend_first),
    .clear(slot_start_ring),
    .scale(rescale),
    .replace(1'b0),
    .replacement(32'h0000_0000),
    .sum(sum_first)
  );

  sfu_float_add #(
    .FRACTION(23)
  ) second_adder (
    .clk(accumulate_clk),
    .a(sum_second),
    .b(addend_second),
    .clear(slot_start_ring),
    .scale(8'h00),
    .replace(~accumulate_layer_norm),
    .replacement({16'h0000, maximum_aligned[14]}),
    .sum(sum_second)
  );

  // at the row end the slots leave the adders at e+13, e+14 and e+15 and are merged in two steps
  logic        drain_layer_norm;
  logic        drain_first_merge;
  logic [63:0] held_pair;
  logic [63:0] merged;

  always_ff @(posedge accumulate_clk) begin
    if (drain_mode_load) drain_layer_norm <= layer_norm[12];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) drain_first_merge <= 1'b0;
    else drain_first_merge <= pass_one[13] & row_last[13];
  end

  always_ff @(posedge accumulate_clk) begin
    if (drain_hold_load) held_pair <= {sum_second, sum_first};
  end

  sfu_stat_merge slot_merge (
    .clk(accumulate_clk),
    .mode(drain_layer_norm),
    .a(held_pair),
    .b(drain_first_merge ? {sum_second, sum_first} : merged),
    .merged(merged)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) partial_valid <= 1'b0;
    else partial_valid <= partial_next;
  end

  assign partial_data = merged;

  // softmax exponent offset floor(x) - M
  logic signed [16:0] exponent_offset;
  logic signed [9:0]  softmax_scale [8:14];

  assign exponent_offset = 17'(converted_floor) - 17'(row_maximum);

  always_ff @(posedge output_clk) begin
    if (exponent_offset > 17'sd255) softmax_scale[8] <= 10'sd255;
    else if (exponent_offset < -17'sd256) softmax_scale[8] <= -10'sd256;
    else softmax_scale[8] <= exponent_offset[9:0];
    for (int i = 9; i <= 14; i++) begin
      softmax_scale[i] <= softmax_scale[i-1];
    end
  end

  // p * R in softmax, (x - mean) * r * gamma + beta in layer norm
  // the second factor is chosen a cycle early, taking R from the statistics word in the cycle it is loaded
  logic [31:0] factor;
  logic [31:0] scaled;
  logic [31:0] shifted_result;

  always_ff @(posedge output_clk) begin
    if (layer_norm[10]) factor <= {gamma[10], 16'h0000};
    else if (load_reciprocal) factor <= stats_word[47:16];
    else factor <= row_reciprocal;
  end

  sfu_fp32_mul output_multiplier (
    .clk(output_clk),
    .a(layer_norm[11] ? product : power),
    .b(factor),
    .product(scaled)
  );

  sfu_fp32_add output_adder (
    .clk(output_clk),
    .a(scaled),
    .b({beta[14], 16'h0000}),
    .sum(shifted_result)
  );

  // rounding to BF16 and the output register at n+20
  logic [15:0] softmax_rounded;
  logic [15:0] layer_norm_rounded;
  logic [15:0] result [15:19];

  sfu_lane_round softmax_round (
    .value(scaled),
    .scale(softmax_scale[14]),
    .result(softmax_rounded)
  );

  sfu_lane_round layer_norm_round (
    .value(shifted_result),
    .scale(10'sd0),
    .result(layer_norm_rounded)
  );

  always_ff @(posedge output_clk) begin
    result[15] <= softmax_rounded;
    result[16] <= result[15];
    result[17] <= result[16];
    result[18] <= layer_norm[17] ? layer_norm_rounded : result[17];
    result[19] <= result[18];
  end

  always_ff @(posedge clk) begin
    out_data <= pass_two[19] ? result[19] : 16'h0000;
  end

endmodule
