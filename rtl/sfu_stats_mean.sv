module sfu_stats_mean (
  input  logic        clk,
  input  logic [31:0] addend,
  input  logic [15:0] shift,
  input  logic        invalid,
  output logic [39:0] mean
);

  // unpack, subnormals as zero
  logic [7:0]  addend_exponent;
  logic [7:0]  shift_exponent;
  logic [30:0] addend_magnitude;
  logic [30:0] shift_magnitude;

  assign addend_exponent = addend[30:23];
  assign shift_exponent = shift[14:7];
  assign addend_magnitude = addend_exponent == 8'd0 ? 31'd0 : addend[30:0];
  assign shift_magnitude = shift_exponent == 8'd0 ? 31'd0 : {shift[14:0], 16'd0};

  logic [23:0] addend_significand;
  logic [23:0] shift_significand;

  assign addend_significand = {addend_magnitude != 31'd0, addend_magnitude[22:0]};
  assign shift_significand = {shift_magnitude != 31'd0, shift_magnitude[22:0]};

  logic       addend_larger;
  logic [7:0] addend_lead;
  logic [7:0] shift_lead;

  assign addend_larger = addend_magnitude >= shift_magnitude;
  assign addend_lead = addend_exponent - shift_exponent;
  assign shift_lead = shift_exponent - addend_exponent;

  // stage 1: order by magnitude
  logic        large_sign_1;
  logic [7:0]  large_exponent_1;
  logic [23:0] large_significand_1;
  logic [23:0] small_significand_1;
  logic [7:0]  distance_1;
  logic        subtract_1;
  logic        zero_sign_1;
  logic        invalid_1;

  always_ff @(posedge clk) begin
    if (addend_larger) begin
      large_sign_1 <= addend[31];
      large_exponent_1 <= addend_exponent;
      large_significand_1 <= addend_significand;
      small_significand_1 <= shift_significand;
      distance_1 <= addend_lead;
    end else begin
      large_sign_1 <= shift[15];
      large_exponent_1 <= shift_exponent;
      large_significand_1 <= shift_significand;
      small_significand_1 <= addend_significand;
      distance_1 <= shift_lead;
    end
    subtract_1 <= addend[31] ^ shift[15];
    zero_sign_1 <= addend[31] & shift[15];
    invalid_1 <= invalid;
  end

  // stage 2: align, bit 0 is the sticky bit
  logic [5:0]  distance_clamped;
  logic [58:0] small_shifted;

  assign distance_clamped = distance_1 > 8'd34 ? 6'd35 : distance_1[5:0];
  assign small_shifted = {small_significand_1, 35'd0} >> distance_clamped;

  logic [35:0] large_2;
  logic [35:0] small_2;
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic        subtract_2;
  logic        zero_sign_2;
  logic        invalid_2;

  always_ff @(posedge clk) begin
    large_2 <= {1'b0, large_significand_1, 11'd0};
    small_2 <= {1'b0, small_shifted[58:25], |small_shifted[24:0]};
    sign_2 <= large_sign_1;
    exponent_2 <= large_exponent_1;
    subtract_2 <= subtract_1;
    zero_sign_2 <= zero_sign_1;
    invalid_2 <= invalid_1;
  end

  // stage 3: add
  logic [35:0] sum_3;
  logic        sign_3;
  logic [7:0]  exponent_3;
  logic        zero_sign_3;
  logic        invalid_3;

  always_ff @(posedge clk) begin
    sum_3 <= subtract_2 ? large_2 - small_2 : large_2 + small_2;
    sign_3 <= sign_2;
    exponent_3 <= exponent_2;
    zero_sign_3 <= zero_sign_2;
    invalid_3 <= invalid_2;
  end

  // stage 4: normalize to bit 35
  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd36;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (sum_3[bit_index]) begin
        leading_zeros = 6'(35 - bit_index);
      end
    end
  end

  logic [34:0]       normalized_4;
  logic signed [9:0] exponent_4;
  logic              sign_4;
  logic              zero_4;
  logic              invalid_4;

  always_ff @(posedge clk) begin
    normalized_4 <= 35'(sum_3 << leading_zeros);
    exponent_4 <= $signed({2'b00, exponent_3}) + 10'sd1 - $signed({4'd0, leading_zeros});
    sign_4 <= sum_3 == 36'd0 ? zero_sign_3 : sign_3;
    zero_4 <= sum_3 == 36'd0;
    invalid_4 <= invalid_3;
  end

  // round to 31 fraction bits, nearest even
  logic              round_up;
  logic [31:0]       rounded;
  logic signed [9:0] exponent_rounded;

  assign round_up = normalized_4[3] & (normalized_4[4] | |normalized_4[2:0]);
  assign rounded = {1'b0, normalized_4[34:4]} + 32'(round_up);
  assign exponent_rounded = exponent_4 + $signed({9'd0, rounded[31]});

  always_comb begin
    if (invalid_4) begin
      mean = {1'b0, 8'hFF, 31'h4000_0000};
    end else if (zero_4 || exponent_rounded <= 10'sd0) begin
      mean = {sign_4, 39'd0};
    end else if (exponent_rounded >= 10'sd255) begin
      mean = {sign_4, 8'hFF, 31'd0};
    end else begin
      mean = {sign_4, exponent_rounded[7:0], rounded[30:0]};
    end
  end

endmodule
