module sfu_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32,
  parameter int DROP = 0
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:DROP]        sum,
  output logic [WIDTH-1:DROP]        carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] stage [LEVELS+1];

  assign stage[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = stage[level][3*group];
      assign y = stage[level][3*group+1];
      assign z = stage[level][3*group+2];
      assign stage[level+1][2*group] = x ^ y ^ z;
      assign stage[level+1][2*group+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 2 * GROUPS; row < OUTPUTS; row++) begin : pass
      assign stage[level+1][row] = stage[level][row+GROUPS];
    end

    for (genvar row = OUTPUTS; row < ROWS; row++) begin : unused
      assign stage[level+1][row] = '0;
    end
  end

  // a truncating user can leave out the low columns, whose carries still reach the kept ones
  if (rows_after(LEVELS) == 2) begin : two
    assign sum = stage[LEVELS][0][WIDTH-1:DROP];
    assign carry = stage[LEVELS][1][WIDTH-1:DROP];
  end else begin : one
    assign sum = stage[LEVELS][0][WIDTH-1:DROP];
    assign carry = '0;
  end

endmodule
