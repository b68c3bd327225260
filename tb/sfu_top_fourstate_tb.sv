module sfu_top_fourstate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HIGH_PS = 468;
  localparam int CORE_LOW_PS = 469;
  localparam int CFG_HALF_PS = 5000;

  // Outputs may still carry power-up or in-flight values up to these edges
  // after a reset pin falls, so judging starts on the edge after.
  localparam int CORE_QUIET_EDGE = 6;
  localparam int CFG_QUIET_EDGE = 2;

  localparam int RESET_CFG_CYCLES = 4;
  localparam int RELEASE_EDGES = 3;
  localparam int ACK_LIMIT = 24;
  localparam int ROW_BEATS = 16;
  localparam int GAP = 112;
  localparam int LATENCY = 21;
  localparam int IDLE_TAIL = 200;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_MODE = 8'h10;
  localparam logic [7:0] ADDR_ROWS = 8'h11;
  localparam logic [7:0] ADDR_COMMIT = 8'h13;
  localparam logic [7:0] ADDR_ACTIVE = 8'h14;
  localparam logic [7:0] ADDR_ACTIVE_EPSILON = 8'h15;
  localparam logic [7:0] ADDR_POSITION = 8'h16;
  localparam logic [7:0] ADDR_PRM_ADDR = 8'h20;
  localparam logic [7:0] ADDR_PRM_DATA = 8'h21;

  // ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_row_end = 1'b0;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_row_end;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  sfu_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_row_end  (in_row_end),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_row_end (out_row_end),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  longint core_edge = 0;
  longint cfg_edge = 0;

  always begin
    #(CORE_LOW_PS);
    clk_core = 1'b1;
    core_edge++;
    #(CORE_HIGH_PS);
    clk_core = 1'b0;
  end

  always begin
    #(CFG_HALF_PS);
    clk_cfg = 1'b1;
    cfg_edge++;
    #(CFG_HALF_PS);
    clk_cfg = 1'b0;
  end

  task automatic fail(input string why);
    $display("FOURSTATE FAIL %s at %0t ps (clk_core edge %0d, clk_cfg edge %0d)", why, $time, core_edge, cfg_edge);
    $finish;
  endtask

  // output checks
  // Both pins are low from time 0, so the edge counts are edges after they fell.
  int results = 0;

  always @(negedge clk_core) begin
    if (core_edge > CORE_QUIET_EDGE) begin
      if ($isunknown(out_valid)) begin
        fail($sformatf("out_valid is %b", out_valid));
      end
      if ($isunknown(out_row_end)) begin
        fail($sformatf("out_row_end is %b", out_row_end));
      end
      if ($isunknown(out_data)) begin
        fail($sformatf("out_data is %h with out_valid %b", out_data, out_valid));
      end
      if (out_valid) begin
        results++;
        if (out_row_end !== (results == ROW_BEATS)) begin
          fail($sformatf("out_row_end is %b on result %0d", out_row_end, results));
        end
      end else begin
        if (out_row_end) begin
          fail("out_row_end is high while out_valid is low");
        end
        if (out_data !== '0) begin
          fail($sformatf("out_data is %h while out_valid is low", out_data));
        end
      end
    end
  end

  event cfg_checked;

  always @(negedge clk_cfg) begin
    if (cfg_edge > CFG_QUIET_EDGE) begin
      if ($isunknown(cfg_ack)) begin
        fail($sformatf("cfg_ack is %b", cfg_ack));
      end
      if ($isunknown(cfg_rdata)) begin
        fail($sformatf("cfg_rdata is %h with cfg_ack %b", cfg_rdata, cfg_ack));
      end
      if (!cfg_ack && cfg_rdata !== '0) begin
        fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
      end
    end
    ->cfg_checked;
  end

  // control port host
  // The host looks at the port after the checks of the same edge, so that an
  // unknown read is reported by them.
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    longint start;

    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : '0;
    start = cfg_edge;
    do begin
      @(cfg_checked);
      if (cfg_edge > start + ACK_LIMIT) begin
        fail($sformatf("access to %h not acknowledged within %0d clk_cfg cycles", address, ACK_LIMIT));
      end
    end while (cfg_ack !== 1'b1);
    value = cfg_rdata;
    if (write && value !== '0) begin
      fail($sformatf("cfg_rdata is %h on a write acknowledge", value));
    end
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    @(cfg_checked);
  endtask

  task automatic cfg_write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // stream
  function automatic logic [255:0] beat_data(input int beat);
    logic [255:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[16*lane +: 16] = 16'h4000 | 16'((lane * 8 + beat) % 128);
    end
    return data;
  endfunction

  task automatic stream_row();
    for (int beat = 0; beat < ROW_BEATS; beat++) begin
      in_valid = 1'b1;
      in_data = beat_data(beat);
      in_row_end = beat == ROW_BEATS - 1;
      @(negedge clk_core);
    end
    in_valid = 1'b0;
    in_data = '0;
    in_row_end = 1'b0;
  endtask

  // gamma and beta word 0 of partition 0
  logic [31:0] prm_slices [4] = '{32'h3F80_0000, 32'hBF80_4000, 32'h0000_3F80, 32'hC000_BF80};

  initial begin
    // power-up reset of both domains
    repeat (RESET_CFG_CYCLES) @(negedge clk_cfg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (RELEASE_EDGES) @(negedge clk_cfg);

    // registers after reset
    expect_reg(ADDR_ID, 32'h5346_5531);
    expect_reg(ADDR_STATUS, 32'h0000_0000);
    expect_reg(ADDR_COMMIT, 32'h0000_0000);
    expect_reg(ADDR_ACTIVE, 32'h0000_7F00);
    expect_reg(ADDR_ACTIVE_EPSILON, 32'h3727_C5AC);
    expect_reg(ADDR_POSITION, 32'h0000_0000);

    // one word of gamma and beta, written and read back
    cfg_write_reg(ADDR_PRM_ADDR, 32'h0);
    for (int slice = 0; slice < 4; slice++) begin
      cfg_write_reg(ADDR_PRM_DATA, prm_slices[slice]);
    end
    cfg_write_reg(ADDR_PRM_ADDR, 32'h0);
    for (int slice = 0; slice < 4; slice++) begin
      expect_reg(ADDR_PRM_DATA, prm_slices[slice]);
    end

    // a softmax tile of one row
    cfg_write_reg(ADDR_MODE, 32'h0);
    cfg_write_reg(ADDR_ROWS, 32'h0);
    cfg_write_reg(ADDR_COMMIT, 32'h1);
    expect_reg(ADDR_COMMIT, 32'h0000_0001);

    @(negedge clk_core);
    stream_row();
    repeat (GAP) @(negedge clk_core);
    stream_row();
    repeat (LATENCY + 4) @(negedge clk_core);
    if (results != ROW_BEATS) begin
      fail($sformatf("%0d results, expected %0d", results, ROW_BEATS));
    end

    @(negedge clk_cfg);
    expect_reg(ADDR_COMMIT, 32'h0000_0000);
    expect_reg(ADDR_ACTIVE, 32'h0000_0000);
    expect_reg(ADDR_POSITION, 32'h0001_0000);

    repeat (IDLE_TAIL) @(negedge clk_core);
    $display("FOURSTATE PASS %0d clk_core and %0d clk_cfg edges, %0d results", core_edge, cfg_edge, results);
    $finish;
  end

endmodule
