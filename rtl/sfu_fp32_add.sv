module sfu_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  sfu_float_add #(
    .FRACTION(23)
  ) adder (
    .clk(clk),
    .a(a),
    .b(b),
    .clear(1'b0),
    .scale(8'h00),
    .replace(1'b0),
    .replacement(32'h0000_0000),
    .sum(sum)
  );

endmodule
