module sfu_increment #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  input  logic             carry_in,
  output logic [WIDTH:0]   sum
);

  // carry select on two halves, so the carry chain is half the width
  localparam int LOW = (WIDTH + 1) / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0]  low_sum;
  logic [HIGH:0] high_plain;
  logic [HIGH:0] high_plus_one;

  assign low_sum = {1'b0, value[LOW-1:0]} + (LOW+1)'(carry_in);
  assign high_plain = {1'b0, value[WIDTH-1:LOW]};
  assign high_plus_one = {1'b0, value[WIDTH-1:LOW]} + (HIGH+1)'(1);
  assign sum = {low_sum[LOW] ? high_plus_one : high_plain, low_sum[LOW-1:0]};

endmodule
