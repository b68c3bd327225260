module sfu_leading_zeros #(
  parameter int WIDTH = 28,
  parameter int COUNT_BITS = 5
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int SIZE = 1 << COUNT_BITS;

  // a one below the value caps the count at WIDTH for a zero value
  logic [SIZE-1:0]       padded;
  logic                  node_zero [1:2*SIZE-1];
  logic [COUNT_BITS-1:0] node_count [1:2*SIZE-1];

  assign padded = SIZE'({value, 1'b1}) << (SIZE - WIDTH - 1);

  for (genvar i = 0; i < SIZE; i++) begin : leaf
    assign node_zero[SIZE+i] = ~padded[SIZE-1-i];
    assign node_count[SIZE+i] = '0;
  end

  // binary tree, node n has children 2n (upper half) and 2n+1
  for (genvar depth = 0; depth < COUNT_BITS; depth++) begin : level
    for (genvar n = 1 << depth; n < 2 << depth; n++) begin : node
      assign node_zero[n] = node_zero[2*n] & node_zero[2*n+1];
      assign node_count[n] = node_zero[2*n] ? node_count[2*n+1] | COUNT_BITS'(SIZE >> (depth + 1)) : node_count[2*n];
    end
  end

  assign count = node_count[1];

endmodule
