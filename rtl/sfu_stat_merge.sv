module sfu_stat_merge (
  input  logic        clk,
  input  logic        mode,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] merged
);

  // softmax rescales the sum of the smaller maximum by an exponent shift
  logic signed [16:0] a_minus_b;
  logic               a_larger;
  logic               far_apart;
  logic signed [9:0]  a_rescaled;
  logic signed [9:0]  b_rescaled;
  logic [31:0]        a_sum;
  logic [31:0]        b_sum;

  assign a_minus_b = 17'(signed'(a[47:32])) - 17'(signed'(b[47:32]));
  assign a_larger = ~a_minus_b[16];
  assign far_apart = a_larger ? a_minus_b[15:8] != 8'h00 : (a_minus_b[15:8] != 8'hff) | (a_minus_b[7:0] == 8'h00);

  // a shift below 256 needs only the low bytes of the maxima, with a borrow of 256 between them
  logic a_low_smaller;
  logic b_low_smaller;
  logic a_flush;
  logic b_flush;

  assign a_rescaled = signed'({2'b00, a[30:23]}) + signed'({2'b00, a[39:32]}) - signed'({2'b00, b[39:32]});
  assign b_rescaled = signed'({2'b00, b[30:23]}) + signed'({2'b00, b[39:32]}) - signed'({2'b00, a[39:32]});
  assign a_low_smaller = a[39:32] < b[39:32];
  assign b_low_smaller = b[39:32] < a[39:32];
  assign a_flush = far_apart | (b_low_smaller ? a_rescaled <= 10'sd256 : a_rescaled <= 10'sd0);
  assign b_flush = far_apart | (a_low_smaller ? b_rescaled <= 10'sd256 : b_rescaled <= 10'sd0);

  // zeros, infinities and NaNs keep their encoding
  logic a_scaled;
  logic b_scaled;

  assign a_scaled = ~mode & ~a_larger & (a[30:23] != 8'h00) & (a[30:23] != 8'hff);
  assign b_scaled = ~mode & a_larger & (b[30:23] != 8'h00) & (b[30:23] != 8'hff);
  assign a_sum = ~a_scaled ? a[31:0] : (a_flush ? {a[31], 31'h00000000} : {a[31], a_rescaled[7:0], a[22:0]});
  assign b_sum = ~b_scaled ? b[31:0] : (b_flush ? {b[31], 31'h00000000} : {b[31], b_rescaled[7:0], b[22:0]});

  logic [31:0] low_a;
  logic [31:0] low_b;
  logic [31:0] high_a;
  logic [31:0] high_b;
  logic [15:0] maximum [4];
  logic        merge_mode [4];

  always_ff @(posedge clk) begin
    low_a <= a_sum;
    low_b <= b_sum;
    high_a <= a[63:32];
    high_b <= b[63:32];
    maximum[0] <= a_larger ? a[47:32] : b[47:32];
    merge_mode[0] <= mode;
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < 4; i++) begin
      maximum[i] <= maximum[i-1];
      merge_mode[i] <= merge_mode[i-1];
    end
  end

  logic [31:0] low_sum;
  logic [31:0] high_sum;

  sfu_fp32_add low_adder (
    .clk(clk),
    .a(low_a),
    .b(low_b),
    .sum(low_sum)
  );

  sfu_fp32_add high_adder (
    .clk(clk),
    .a(high_a),
    .b(high_b),
    .sum(high_sum)
  );

  assign merged = merge_mode[3] ? {high_sum, low_sum} : {16'h0000, maximum[3], low_sum};

endmodule
