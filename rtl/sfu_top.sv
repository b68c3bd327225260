module sfu_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_row_end,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_row_end,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  // chains 32 to 35 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic cfg_rst_n;

  sfu_reset_sync core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (core_rst_n)
  );

  sfu_reset_sync cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .rst_n     (cfg_rst_n)
  );

  // One register per partition, so that each can be placed at its
  // partition. Synthesis would merge them without the keep attribute.
  logic [7:0] part_rst_n;

  for (genvar part = 0; part < 8; part++) begin : part_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      part_rst_n[part] <= core_rst_n;
    end
  end

  // The partitions enter and leave reset two edges after the top's logic (part_rst_n
  // here, then the partition's own register), so for two edges after the top enters or
  // leaves reset a partition can still present an output of the dropped tile. The
  // registers that take partition outputs are held clear through that lag as well as
  // through the top's reset.
  logic [1:0] part_lag_n;
  logic       part_out_rst_n;

  always_ff @(posedge clk_core) begin
    part_lag_n <= {part_lag_n[0], core_rst_n};
  end

  assign part_out_rst_n = core_rst_n & part_lag_n[0] & part_lag_n[1];

  // Stream stage: every beat is registered once beside the in_data pins before it
  // reaches the partitions and the sequencer's K sample. The sequencer's spine
  // to the row ends needs a cycle of its own (runs/sfu_top_route_2), so the
  // beat waits one edge here to stay in step with it.
  logic [255:0] stream_data;

  always_ff @(posedge clk_core) begin
    stream_data <= in_data;
  end

  // sequencer
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        seq_valid;
  logic        seq_row_end;
  logic        seq_pass;
  logic        seq_mode;
  logic [6:0]  seq_row;
  logic [8:0]  seq_beat;
  logic [15:0] seq_k;
  logic        identity_valid;
  logic [63:0] identity_data;
  logic        token_valid;
  logic [63:0] token_data;
  logic [6:0]  token_row;
  logic        token_mode;
  logic [13:0] token_count;
  logic [15:0] token_k;
  logic [31:0] epsilon;

  sfu_seq seq (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .in_row_end     (in_row_end),
    .in_k           (stream_data[159:144]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .seq_valid      (seq_valid),
    .seq_row_end    (seq_row_end),
    .seq_pass       (seq_pass),
    .seq_mode       (seq_mode),
    .seq_row        (seq_row),
    .seq_beat       (seq_beat),
    .seq_k          (seq_k),
    .identity_valid (identity_valid),
    .identity_data  (identity_data),
    .token_valid    (token_valid),
    .token_row      (token_row),
    .token_mode     (token_mode),
    .token_count    (token_count),
    .token_k        (token_k),
    .epsilon        (epsilon),
    .out_valid      (out_valid),
    .out_row_end    (out_row_end)
  );

  // chain return from partition 7
  logic [7:0]       chain_valid;
  logic [7:0][63:0] chain_data;

  always_ff @(posedge clk_core) begin
    if (!part_out_rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= chain_valid[7];
    end
  end

  always_ff @(posedge clk_core) begin
    if (chain_valid[7]) begin
      token_data <= chain_data[7];
    end
  end

  // statistics evaluation and broadcast
  logic             stats_valid;
  logic [63:0]      stats_word;
  logic [7:0]       bcast_valid;
  logic [7:0][6:0]  bcast_row;
  logic [7:0][63:0] bcast_data;

  sfu_stats_eval stats_eval (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .token_valid (token_valid),
    .token_data  (token_data),
    .row_mode    (token_mode),
    .row_count   (token_count),
    .row_k       (token_k),
    .epsilon     (epsilon),
    .stats_valid (stats_valid),
    .stats_word  (stats_word)
  );

  sfu_bcast bcast (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .token_valid (token_valid),
    .token_row   (token_row),
    .stats_valid (stats_valid),
    .stats_word  (stats_word),
    .bcast_valid (bcast_valid),
    .bcast_row   (bcast_row),
    .bcast_data  (bcast_data)
  );

  // control port
  logic [7:0]       prm_valid;
  logic             prm_write;
  logic [9:0]       prm_addr;
  logic [31:0]      prm_wdata;
  logic [7:0]       prm_ack;
  logic [7:0][31:0] prm_rdata;

  sfu_cfg_port cfg_port (
    .clk_cfg    (clk_cfg),
    .cfg_rst_n  (cfg_rst_n),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .answer_rst_n (part_out_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .prm_valid  (prm_valid),
    .prm_write  (prm_write),
    .prm_addr   (prm_addr),
    .prm_wdata  (prm_wdata),
    .prm_ack    (prm_ack),
    .prm_rdata  (prm_rdata)
  );

  // Spine stages: one register stage beside each partition on the sequencer,
  // broadcast and parameter spines, which span the partition row and missed
  // setup by up to 61 ps at SS in one cycle (runs/sfu_top_route_2). Each copy
  // is kept, since synthesis would merge the eight copies of each signal.
  logic [7:0]       spine_valid;
  logic [7:0]       spine_row_end;
  logic [7:0]       spine_pass;
  logic [7:0]       spine_mode;
  logic [7:0][6:0]  spine_row;
  logic [7:0][8:0]  spine_beat;
  logic [7:0][15:0] spine_k;
  logic [7:0]       bcast_valid_q;
  logic [7:0][6:0]  bcast_row_q;
  logic [7:0][63:0] bcast_data_q;
  logic [7:0]       prm_valid_q;
  logic [7:0]       prm_write_q;
  logic [7:0][9:0]  prm_addr_q;
  logic [7:0][31:0] prm_wdata_q;

  for (genvar part = 0; part < 8; part++) begin : spine
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        spine_valid[part] <= 1'b0;
        spine_row_end[part] <= 1'b0;
        bcast_valid_q[part] <= 1'b0;
        prm_valid_q[part] <= 1'b0;
      end else begin
        spine_valid[part] <= seq_valid;
        spine_row_end[part] <= seq_row_end;
        bcast_valid_q[part] <= bcast_valid[part];
        prm_valid_q[part] <= prm_valid[part];
      end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      spine_pass[part] <= seq_pass;
      spine_mode[part] <= seq_mode;
      spine_row[part] <= seq_row;
      spine_beat[part] <= seq_beat;
      spine_k[part] <= seq_k;
      bcast_row_q[part] <= bcast_row[part];
      bcast_data_q[part] <= bcast_data[part];
      prm_write_q[part] <= prm_write;
      prm_addr_q[part] <= prm_addr;
      prm_wdata_q[part] <= prm_wdata;
    end
  end

  // partitions
  assign scan_out[35:32] = '0;

  sfu_part u_part_0 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[0]),
    .in_data         (stream_data[31:0]),
    .out_data        (out_data[31:0]),
    .seq_valid       (spine_valid[0]),
    .seq_row_end     (spine_row_end[0]),
    .seq_pass        (spine_pass[0]),
    .seq_mode        (spine_mode[0]),
    .seq_row         (spine_row[0]),
    .seq_beat        (spine_beat[0]),
    .seq_k           (spine_k[0]),
    .chain_in_valid  (identity_valid),
    .chain_in_data   (identity_data),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .bcast_valid     (bcast_valid_q[0]),
    .bcast_row       (bcast_row_q[0]),
    .bcast_data      (bcast_data_q[0]),
    .prm_valid       (prm_valid_q[0]),
    .prm_write       (prm_write_q[0]),
    .prm_addr        (prm_addr_q[0]),
    .prm_wdata       (prm_wdata_q[0]),
    .prm_rdata       (prm_rdata[0]),
    .prm_ack         (prm_ack[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  sfu_part u_part_1 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[1]),
    .in_data         (stream_data[63:32]),
    .out_data        (out_data[63:32]),
    .seq_valid       (spine_valid[1]),
    .seq_row_end     (spine_row_end[1]),
    .seq_pass        (spine_pass[1]),
    .seq_mode        (spine_mode[1]),
    .seq_row         (spine_row[1]),
    .seq_beat        (spine_beat[1]),
    .seq_k           (spine_k[1]),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_data   (chain_data[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_data  (chain_data[1]),
    .bcast_valid     (bcast_valid_q[1]),
    .bcast_row       (bcast_row_q[1]),
    .bcast_data      (bcast_data_q[1]),
    .prm_valid       (prm_valid_q[1]),
    .prm_write       (prm_write_q[1]),
    .prm_addr        (prm_addr_q[1]),
    .prm_wdata       (prm_wdata_q[1]),
    .prm_rdata       (prm_rdata[1]),
    .prm_ack         (prm_ack[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  sfu_part u_part_2 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[2]),
    .in_data         (stream_data[95:64]),
    .out_data        (out_data[95:64]),
    .seq_valid       (spine_valid[2]),
    .seq_row_end     (spine_row_end[2]),
    .seq_pass        (spine_pass[2]),
    .seq_mode        (spine_mode[2]),
    .seq_row         (spine_row[2]),
    .seq_beat        (spine_beat[2]),
    .seq_k           (spine_k[2]),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_data   (chain_data[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_data  (chain_data[2]),
    .bcast_valid     (bcast_valid_q[2]),
    .bcast_row       (bcast_row_q[2]),
    .bcast_data      (bcast_data_q[2]),
    .prm_valid       (prm_valid_q[2]),
    .prm_write       (prm_write_q[2]),
    .prm_addr        (prm_addr_q[2]),
    .prm_wdata       (prm_wdata_q[2]),
    .prm_rdata       (prm_rdata[2]),
    .prm_ack         (prm_ack[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  sfu_part u_part_3 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[3]),
    .in_data         (stream_data[127:96]),
    .out_data        (out_data[127:96]),
    .seq_valid       (spine_valid[3]),
    .seq_row_end     (spine_row_end[3]),
    .seq_pass        (spine_pass[3]),
    .seq_mode        (spine_mode[3]),
    .seq_row         (spine_row[3]),
    .seq_beat        (spine_beat[3]),
    .seq_k           (spine_k[3]),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_data   (chain_data[2]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_data  (chain_data[3]),
    .bcast_valid     (bcast_valid_q[3]),
    .bcast_row       (bcast_row_q[3]),
    .bcast_data      (bcast_data_q[3]),
    .prm_valid       (prm_valid_q[3]),
    .prm_write       (prm_write_q[3]),
    .prm_addr        (prm_addr_q[3]),
    .prm_wdata       (prm_wdata_q[3]),
    .prm_rdata       (prm_rdata[3]),
    .prm_ack         (prm_ack[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  sfu_part u_part_4 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[4]),
    .in_data         (stream_data[159:128]),
    .out_data        (out_data[159:128]),
    .seq_valid       (spine_valid[4]),
    .seq_row_end     (spine_row_end[4]),
    .seq_pass        (spine_pass[4]),
    .seq_mode        (spine_mode[4]),
    .seq_row         (spine_row[4]),
    .seq_beat        (spine_beat[4]),
    .seq_k           (spine_k[4]),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_data   (chain_data[3]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_data  (chain_data[4]),
    .bcast_valid     (bcast_valid_q[4]),
    .bcast_row       (bcast_row_q[4]),
    .bcast_data      (bcast_data_q[4]),
    .prm_valid       (prm_valid_q[4]),
    .prm_write       (prm_write_q[4]),
    .prm_addr        (prm_addr_q[4]),
    .prm_wdata       (prm_wdata_q[4]),
    .prm_rdata       (prm_rdata[4]),
    .prm_ack         (prm_ack[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  sfu_part u_part_5 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[5]),
    .in_data         (stream_data[191:160]),
    .out_data        (out_data[191:160]),
    .seq_valid       (spine_valid[5]),
    .seq_row_end     (spine_row_end[5]),
    .seq_pass        (spine_pass[5]),
    .seq_mode        (spine_mode[5]),
    .seq_row         (spine_row[5]),
    .seq_beat        (spine_beat[5]),
    .seq_k           (spine_k[5]),
    .chain_in_valid  (chain_valid[4]),
    .chain_in_data   (chain_data[4]),
    .chain_out_valid (chain_valid[5]),
    .chain_out_data  (chain_data[5]),
    .bcast_valid     (bcast_valid_q[5]),
    .bcast_row       (bcast_row_q[5]),
    .bcast_data      (bcast_data_q[5]),
    .prm_valid       (prm_valid_q[5]),
    .prm_write       (prm_write_q[5]),
    .prm_addr        (prm_addr_q[5]),
    .prm_wdata       (prm_wdata_q[5]),
    .prm_rdata       (prm_rdata[5]),
    .prm_ack         (prm_ack[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  sfu_part u_part_6 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[6]),
    .in_data         (stream_data[223:192]),
    .out_data        (out_data[223:192]),
    .seq_valid       (spine_valid[6]),
    .seq_row_end     (spine_row_end[6]),
    .seq_pass        (spine_pass[6]),
    .seq_mode        (spine_mode[6]),
    .seq_row         (spine_row[6]),
    .seq_beat        (spine_beat[6]),
    .seq_k           (spine_k[6]),
    .chain_in_valid  (chain_valid[5]),
    .chain_in_data   (chain_data[5]),
    .chain_out_valid (chain_valid[6]),
    .chain_out_data  (chain_data[6]),
    .bcast_valid     (bcast_valid_q[6]),
    .bcast_row       (bcast_row_q[6]),
    .bcast_data      (bcast_data_q[6]),
    .prm_valid       (prm_valid_q[6]),
    .prm_write       (prm_write_q[6]),
    .prm_addr        (prm_addr_q[6]),
    .prm_wdata       (prm_wdata_q[6]),
    .prm_rdata       (prm_rdata[6]),
    .prm_ack         (prm_ack[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  sfu_part u_part_7 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[7]),
    .in_data         (stream_data[255:224]),
    .out_data        (out_data[255:224]),
    .seq_valid       (spine_valid[7]),
    .seq_row_end     (spine_row_end[7]),
    .seq_pass        (spine_pass[7]),
    .seq_mode        (spine_mode[7]),
    .seq_row         (spine_row[7]),
    .seq_beat        (spine_beat[7]),
    .seq_k           (spine_k[7]),
    .chain_in_valid  (chain_valid[6]),
    .chain_in_data   (chain_data[6]),
    .chain_out_valid (chain_valid[7]),
    .chain_out_data  (chain_data[7]),
    .bcast_valid     (bcast_valid_q[7]),
    .bcast_row       (bcast_row_q[7]),
    .bcast_data      (bcast_data_q[7]),
    .prm_valid       (prm_valid_q[7]),
    .prm_write       (prm_write_q[7]),
    .prm_addr        (prm_addr_q[7]),
    .prm_wdata       (prm_wdata_q[7]),
    .prm_rdata       (prm_rdata[7]),
    .prm_ack         (prm_ack[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

endmodule
