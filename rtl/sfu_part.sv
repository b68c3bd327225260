module sfu_part (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] in_data,
  output logic [31:0] out_data,
  input  logic        seq_valid,
  input  logic        seq_row_end,
  input  logic        seq_pass,
  input  logic        seq_mode,
  input  logic [6:0]  seq_row,
  input  logic [8:0]  seq_beat,
  input  logic [15:0] seq_k,
  input  logic        chain_in_valid,
  input  logic [63:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [63:0] chain_out_data,
  input  logic        bcast_valid,
  input  logic [6:0]  bcast_row,
  input  logic [63:0] bcast_data,
  input  logic        prm_valid,
  input  logic        prm_write,
  input  logic [9:0]  prm_addr,
  input  logic [31:0] prm_wdata,
  output logic [31:0] prm_rdata,
  output logic        prm_ack,
  input  logic        scan_en,
  // the chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // the 256-bit stream over eight partitions fixes this
  localparam int LANES = 2;

  assign scan_out = '0;

  // reset
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // stream and sequencer registers
  logic [31:0] in_q;
  logic        seq_valid_q;
  logic        seq_row_end_q;
  logic        seq_pass_q;
  logic        seq_mode_q;
  logic [6:0]  seq_row_q;
  logic [8:0]  seq_beat_q;
  logic [15:0] seq_k_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      seq_valid_q <= 1'b0;
    end else begin
      seq_valid_q <= seq_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    in_q <= in_data;
    seq_row_end_q <= seq_row_end;
    seq_pass_q <= seq_pass;
    seq_mode_q <= seq_mode;
    seq_row_q <= seq_row;
    seq_beat_q <= seq_beat;
    seq_k_q <= seq_k;
  end

  logic row_first;

  assign row_first = seq_beat_q == '0;

  // broadcast registers
  logic        bcast_valid_q;
  logic [6:0]  bcast_row_q;
  logic [63:0] bcast_data_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    bcast_row_q <= bcast_row;
    bcast_data_q <= bcast_data;
  end

  // statistics memory
  logic        stats_read;
  logic        stats_read_q;
  logic [63:0] stats_read_data;
  logic        stats_clk;
  logic [63:0] stats_word;

  assign stats_read = seq_valid_q & seq_pass_q & row_first;

  sfu_sram_stats sram_stats (
    .clk          (clk_core),
    .read_enable  (stats_read),
    .read_row     (seq_row_q),
    .read_data    (stats_read_data),
    .write_enable (bcast_valid_q),
    .write_row    (bcast_row_q),
    .write_data   (bcast_data_q)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stats_read_q <= 1'b0;
    end else begin
      stats_read_q <= stats_read;
    end
  end

  sfu_clock_gate stats_gate (
    .clk       (clk_core),
    .enable    (stats_read_q),
    .scan_en   (scan_en),
    .gated_clk (stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    stats_word <= stats_read_data;
  end

  // parameter request registers
  logic        prm_valid_q;
  logic        prm_write_q;
  logic [9:0]  prm_addr_q;
  logic [31:0] prm_wdata_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prm_valid_q <= 1'b0;
    end else begin
      prm_valid_q <= prm_valid;
    end
  end

  // held until the request is served
  always_ff @(posedge clk_core) begin
    if (prm_valid) begin
      prm_write_q <= prm_write;
      prm_addr_q <= prm_addr;
      prm_wdata_q <= prm_wdata;
    end
  end

  // request arbitration
  logic gb_read;
  logic request_waiting;
  logic request_open;
  logic request_memory;
  logic request_grant;
  logic staging_load;
  logic prm_read_q;

  assign gb_read = seq_valid_q & seq_pass_q & seq_mode_q & ~seq_beat_q[0];
  assign request_open = prm_valid_q | request_waiting;
  assign request_memory = request_open & (~prm_write_q | prm_addr_q[1:0] == 2'd3);
  assign request_grant = request_memory & ~gb_read;
  assign staging_load = request_open & prm_write_q & prm_addr_q[1:0] != 2'd3;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
      prm_read_q <= 1'b0;
      prm_ack <= 1'b0;
    end else begin
      request_waiting <= request_memory & gb_read;
      prm_read_q <= request_grant & ~prm_write_q;
      prm_ack <= staging_load | (request_grant & prm_write_q) | prm_read_q;
    end
  end

  // staging register for slices 0 to 2
  logic        staging_clk;
  logic [95:0] staging;

  // the gate opens during reset so that the clear reaches the register
  sfu_clock_gate staging_gate (
    .clk       (clk_core),
    .enable    (staging_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      for (int slice = 0; slice < 3; slice++) begin
        if (prm_addr_q[1:0] == 2'(slice)) begin
          staging[32*slice +: 32] <= prm_wdata_q;
        end
      end
    end
  end

  // gamma and beta memory
  logic         gb_read_q;
  logic [127:0] gb_read_data;
  logic         gb_clk;
  logic [127:0] gb_word;

  sfu_sram_gb sram_gb (
    .clk        (clk_core),
    .enable     (gb_read | request_grant),
    .write      (request_grant & prm_write_q),
    .address    (gb_read ? seq_beat_q[8:1] : prm_addr_q[9:2]),
    .write_data ({prm_wdata_q, staging}),
    .read_data  (gb_read_data)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      gb_read_q <= 1'b0;
    end else begin
      gb_read_q <= gb_read;
    end
  end

  sfu_clock_gate gb_gate (
    .clk       (clk_core),
    .enable    (gb_read_q),
    .scan_en   (scan_en),
    .gated_clk (gb_clk)
  );

  // the macro drives x after a cycle without a read, so every read is captured at the next edge
  always_ff @(posedge gb_clk) begin
    gb_word <= gb_read_data;
  end

  // read data follows prm_ack, which a reset clears
  always_ff @(posedge clk_core) begin
    if (prm_read_q & rst_n) begin
      prm_rdata <= gb_read_data[32*prm_addr_q[1:0] +: 32];
    end else begin
      prm_rdata <= '0;
    end
  end

  // lanes
  logic [LANES-1:0] partial_valid;
  logic [63:0]      partial_data [LANES];

  for (genvar index = 0; index < LANES; index++) begin : lanes
    sfu_lane lane (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_data       (in_q[16*index +: 16]),
      .seq_valid     (seq_valid_q),
      .seq_row_end   (seq_row_end_q),
      .seq_pass      (seq_pass_q),
      .seq_mode      (seq_mode_q),
      .seq_row_first (row_first),
      .seq_beat_odd  (seq_beat_q[0]),
      .seq_k         (seq_k_q),
      .stats_word    (stats_word),
      .gb_word       ({gb_word[64+32*index +: 32], gb_word[32*index +: 32]}),
      .partial_valid (partial_valid[index]),
      .partial_data  (partial_data[index]),
      .out_data      (out_data[16*index +: 16])
    );
  end

  // lane combine
  logic        partials_ready;
  logic        row_end_one;
  logic [1:0]  row_mode;
  logic        mode_write;
  logic        mode_read;
  logic        combine_mode;
  logic [3:0]  combine_valid;
  logic        combine_clk;
  logic [63:0] combined;

  assign partials_ready = &partial_valid;
  assign row_end_one = seq_valid_q & ~seq_pass_q & seq_row_end_q;

  // a row is at least 16 beats, so at most two row ends wait for their partials
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mode_write <= 1'b0;
      mode_read <= 1'b0;
    end else begin
      if (row_end_one) begin
        mode_write <= ~mode_write;
      end
      if (partials_ready) begin
        mode_read <= ~mode_read;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (row_end_one) begin
      row_mode[mode_write] <= seq_mode_q;
    end
    if (partials_ready) begin
      combine_mode <= row_mode[mode_read];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      combine_valid <= '0;
    end else begin
      combine_valid <= {combine_valid[2:0], partials_ready};
    end
  end

  sfu_clock_gate combine_gate (
    .clk       (clk_core),
    .enable    (partials_ready | (|combine_valid[2:0])),
    .scan_en   (scan_en),
    .gated_clk (combine_clk)
  );

  sfu_stat_merge combine (
    .clk    (combine_clk),
    .mode   (row_mode[mode_read]),
    .a      (partial_data[0]),
    .b      (partial_data[1]),
    .merged (combined)
  );

  // chain hop
  sfu_chain_hop hop (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .partial_valid   (combine_valid[3]),
    .partial_mode    (combine_mode),
    .partial_data    (combined),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data)
  );

endmodule
