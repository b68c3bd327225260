module sfu_stat_merge (
  input  logic        clk,
  input  logic        mode,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] merged
);

  // softmax rescales the sum of the smaller maximum by an exponent shift
  logic signed [15:0] a_maximum;
  logic signed [15:0] b_maximum;
  logic [7:0]         a_exponent;
  logic [7:0]         b_exponent;
  logic               a_larger;

  assign a_maximum = signed'(a[47:32]);
  assign b_maximum = signed'(b[47:32]);
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_larger = a_maximum >= b_maximum;

  // a rescaled sum has the exponent e + own - other, and is flushed when that is not positive
  // e + own + ~other is one carry-save row and one prefix tree, whose sign needs no carry in and whose low byte takes one
  function automatic logic [8:0] shifted_exponent(input logic [7:0] exponent, input logic signed [15:0] own, input logic signed [15:0] other);
    logic [17:0] x;
    logic [17:0] y;
    logic [17:0] z;
    logic [17:0] partial;
    logic [17:0] carries;
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    logic [17:0] group_generate;
    logic [17:0] group_propagate;
    logic [7:0]  low_byte;
    x = {10'h000, exponent};
    y = 18'(own);
    z = ~18'(other);
    partial = x ^ y ^ z;
    carries = {(x[16:0] & y[16:0]) | (x[16:0] & z[16:0]) | (y[16:0] & z[16:0]), 1'b0};
    generate_bits = partial & carries;
    propagate_bits = partial ^ carries;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 18; span = span * 2) begin
      for (int i = 17; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    low_byte = propagate_bits[7:0] ^ {group_generate[6:0] | group_propagate[6:0], 1'b1};
    return {propagate_bits[17] ^ group_generate[16], low_byte};
  endfunction

  logic [8:0] a_rescale;
  logic [8:0] b_rescale;

  assign a_rescale = shifted_exponent(a_exponent, a_maximum, b_maximum);
  assign b_rescale = shifted_exponent(b_exponent, b_maximum, a_maximum);

  // zeros, infinities and NaNs keep their encoding
  logic        a_scaled;
  logic        b_scaled;
  logic [31:0] a_sum;
  logic [31:0] b_sum;

  assign a_scaled = ~mode & ~a_larger & (a_exponent != 8'h00) & (a_exponent != 8'hff);
  assign b_scaled = ~mode & a_larger & (b_exponent != 8'h00) & (b_exponent != 8'hff);
  assign a_sum = ~a_scaled ? a[31:0] : (a_rescale[8] ? {a[31], 31'h00000000} : {a[31], a_rescale[7:0], a[22:0]});
  assign b_sum = ~b_scaled ? b[31:0] : (b_rescale[8] ? {b[31], 31'h00000000} : {b[31], b_rescale[7:0], b[22:0]});

  logic [31:0] low_a;
  logic [31:0] low_b;
  logic [31:0] high_a;
  logic [31:0] high_b;
  logic [15:0] maximum [3];
  logic        merge_mode [3];

  always_ff @(posedge clk) begin
    low_a <= a_sum;
    low_b <= b_sum;
    high_a <= a[63:32];
    high_b <= b[63:32];
    maximum[0] <= a_larger ? a[47:32] : b[47:32];
    merge_mode[0] <= mode;
    for (int i = 1; i < 3; i++) begin
      maximum[i] <= maximum[i-1];
      merge_mode[i] <= merge_mode[i-1];
    end
  end

  sfu_fp32_add low_adder (
    .clk(clk),
    .a(low_a),
    .b(low_b),
    .sum(merged[31:0])
  );

  // in softmax the high adder's result register takes the maximum instead
  sfu_float_add #(
    .FRACTION(23)
  ) high_adder (
    .clk(clk),
    .a(high_a),
    .b(high_b),
    .clear(1'b0),
    .scale(8'h00),
    .replace(~merge_mode[2]),
    .replacement({16'h0000, maximum[2]}),
    .sum(merged[63:32])
  );

endmodule
