module sfu_chain_hop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        partial_valid,
  input  logic        partial_mode,
  input  logic [63:0] partial_data,
  input  logic        chain_in_valid,
  input  logic [63:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [63:0] chain_out_data
);

  // M = -32768 with S = 0 in softmax, and its high word is subnormal, so it also reads as S1 = S2 = 0
  localparam logic [63:0] IDENTITY_TOKEN = 64'h0000_8000_0000_0000;

  // chain input registers
  logic        token_valid;
  logic [63:0] token_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_data <= chain_in_data;
  end

  // partial fifo
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        fifo_empty;
  logic        fifo_full;
  logic        push;
  logic        pop;
  logic [3:0]  entry_write;
  logic [63:0] entry_data [4];
  logic        entry_mode [4];

  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full = write_pointer == {~read_pointer[2], read_pointer[1:0]};
  assign push = partial_valid & ~fifo_full;
  assign pop = token_valid & ~fifo_empty;
  assign entry_write = {3'b000, push} << write_pointer[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : entries
    logic        entry_clk;
    logic [63:0] data;
    logic        mode;

    sfu_clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_write[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= partial_data;
      mode <= partial_mode;
    end

    assign entry_data[index] = data;
    assign entry_mode[index] = mode;
  end

  // merge with the oldest partial
  logic [63:0] head_data;
  logic        head_mode;

  // a token that finds no partial of its own is passed on unchanged, merged with the identity token
  assign head_data = fifo_empty ? IDENTITY_TOKEN : entry_data[read_pointer[1:0]];
  assign head_mode = entry_mode[read_pointer[1:0]];

  logic [2:0] stage_valid;
  logic       merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      chain_out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], token_valid};
      chain_out_valid <= stage_valid[2];
    end
  end

  sfu_clock_gate merge_gate (
    .clk       (clk),
    .enable    (token_valid | (|stage_valid)),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  sfu_stat_merge merge (
    .clk    (merge_clk),
    .mode   (head_mode),
    .a      (token_data),
    .b      (head_data),
    .merged (chain_out_data)
  );

endmodule
