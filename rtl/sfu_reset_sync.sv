module sfu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic sync_stage;

  // the pin is plain data here because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    sync_stage <= rst_pin_n;
    rst_n <= sync_stage;
  end

endmodule
