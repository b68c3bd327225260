module sfu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage;

  // no reset on the first stage, so that nothing but the foreign signal reaches it
  always_ff @(posedge clk) begin
    sync_stage <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= sync_stage;
    end
  end

endmodule
