module sfu_increment #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  input  logic             carry_in,
  output logic [WIDTH:0]   sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // prefix and of the bits below each place, spans doubling per level
  logic [WIDTH-1:0] ones [LEVELS+1];

  assign ones[0] = value;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    for (genvar i = 0; i < WIDTH; i++) begin : place
      if (((i >> level) & 1) == 1) begin : pair
        assign ones[level+1][i] = ones[level][i] & ones[level][((i >> level) << level) - 1];
      end else begin : pass
        assign ones[level+1][i] = ones[level][i];
      end
    end
  end

  logic [WIDTH:0] carry;

  assign carry = {ones[LEVELS] & {WIDTH{carry_in}}, carry_in};
  assign sum = {carry[WIDTH], value ^ carry[WIDTH-1:0]};

endmodule
