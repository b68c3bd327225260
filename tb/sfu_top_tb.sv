module sfu_top_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LATENCY = 21;
  localparam int GAP = 112;
  localparam int LOCAL_ACK = 0;
  localparam int CORE_ACK_LIMIT = 24;
  localparam int RESET_SETTLE = 8;
  localparam int CFG_SETTLE = 4;
  localparam int BULK_WORDS = 64;
  localparam logic [31:0] MAGIC = 32'h5346_5543;
  localparam logic [31:0] UNIT_ID = 32'h5346_5531;
  localparam logic [31:0] EPS_DEFAULT = 32'h3727_C5AC;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_MODE = 8'h10;
  localparam logic [7:0] ADDR_ROWS = 8'h11;
  localparam logic [7:0] ADDR_EPSILON = 8'h12;
  localparam logic [7:0] ADDR_COMMIT = 8'h13;
  localparam logic [7:0] ADDR_ACTIVE = 8'h14;
  localparam logic [7:0] ADDR_ACTIVE_EPSILON = 8'h15;
  localparam logic [7:0] ADDR_POSITION = 8'h16;
  localparam logic [7:0] ADDR_PRM_ADDR = 8'h20;
  localparam logic [7:0] ADDR_PRM_DATA = 8'h21;

  localparam int TILE_DEPTH = 64;
  localparam int BEAT_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int WIDE_DEPTH = 16384;
  localparam int PRM_DEPTH = 4096;

  // ports

  logic clk_core = 1'b0;
  logic rst_core_n;
  logic [255:0] in_data;
  logic in_valid;
  logic in_row_end;
  logic [255:0] out_data;
  logic out_valid;
  logic out_row_end;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  sfu_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_row_end(in_row_end),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_row_end(out_row_end),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files

  logic [159:0] tile_mem [TILE_DEPTH];
  logic [287:0] beat_mem [BEAT_DEPTH];
  logic [335:0] expect_mem [EXPECT_DEPTH];
  logic [255:0] exact_mem [EXPECT_DEPTH];
  logic [47:0] wide_mem [WIDE_DEPTH];
  logic [159:0] prm_mem [PRM_DEPTH];
  int tile_count = 0;
  int prm_count = 0;

  // run state

  string test_name;
  string step_name = "";
  bit clocks_ready = 1'b0;
  int core_high_ps = 0;
  int core_low_ps = 0;
  int cfg_phase_ps = 0;
  longint core_edge = 0;
  longint cfg_edge = 0;
  longint core_rise_ps = 0;

  task automatic fail(input string why);
    $display("BENCH FAIL %s (test %s%s, clk_core edge %0d, clk_cfg edge %0d)", why, test_name, step_name, core_edge, cfg_edge);
    $finish;
  endtask

  function automatic int key(input logic [15:0] code);
    return code[15] ? -int'(code[14:0]) : int'(code[14:0]);
  endfunction

  function automatic logic [15:0] code_of_key(input int value);
    return value < 0 ? {1'b1, 15'(-value)} : 16'(value);
  endfunction

  function automatic logic [255:0] noise256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  // clocks

  initial begin
    wait (clocks_ready);
    forever begin
      #(core_low_ps);
      core_edge = core_edge + 1;
      core_rise_ps = $time;
      clk_core = 1'b1;
      #(core_high_ps);
      clk_core = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(cfg_phase_ps);
    forever begin
      cfg_edge = cfg_edge + 1;
      clk_cfg = 1'b1;
      #5000;
      clk_cfg = 1'b0;
      #5000;
    end
  end

  // long runs of control accesses with the stream idle run clk_core at four times its period,
  // because clk_cfg paces them and the idle core would otherwise take most of the run time
  int core_period_ps = 0;
  int bulk_period_ps = 0;

  task automatic set_core_period(input int period_ps);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
  endtask

  // loading

  task automatic load_case(input string name);
    int count;
    string base = {"tests/cases/", name};

    $readmemh({base, ".tiles.hex"}, tile_mem);
    count = int'(tile_mem[0][31:0]);
    if (tile_mem[0][159:128] !== MAGIC || count + 2 > TILE_DEPTH || tile_mem[count + 1][159:128] !== MAGIC) begin
      fail({base, ".tiles.hex is missing or damaged"});
    end
    tile_count = count;

    $readmemh({base, ".beats.hex"}, beat_mem);
    count = int'(beat_mem[0][31:0]);
    if (beat_mem[0][287:256] !== MAGIC || count + 2 > BEAT_DEPTH || beat_mem[count + 1][287:256] !== MAGIC) begin
      fail({base, ".beats.hex is missing or damaged"});
    end

    $readmemh({base, ".expect.hex"}, expect_mem);
    count = int'(expect_mem[0][31:0]);
    if (expect_mem[0][335:304] !== MAGIC || count + 2 > EXPECT_DEPTH || expect_mem[count + 1][335:304] !== MAGIC) begin
      fail({base, ".expect.hex is missing or damaged"});
    end

    // the unit's own codes from the bit-accurate model, one line for each line of expect
    $readmemh({base, ".exact.hex"}, exact_mem);
    if (exact_mem[0][255:224] !== MAGIC || int'(exact_mem[0][31:0]) != count || exact_mem[count + 1][255:224] !== MAGIC) begin
      fail({base, ".exact.hex is missing, damaged or out of step with expect"});
    end

    $readmemh({base, ".wide.hex"}, wide_mem);
    count = int'(wide_mem[0][15:0]);
    if (wide_mem[0][47:16] !== MAGIC || count + 2 > WIDE_DEPTH || wide_mem[count + 1][47:16] !== MAGIC) begin
      fail({base, ".wide.hex is missing or damaged"});
    end

    $readmemh({base, ".prm.hex"}, prm_mem);
    count = int'(prm_mem[0][31:0]);
    if (prm_mem[0][159:128] !== MAGIC || count + 2 > PRM_DEPTH || prm_mem[count + 1][159:128] !== MAGIC) begin
      fail({base, ".prm.hex is missing or damaged"});
    end
    prm_count = count;
  endtask

  function automatic logic [31:0] tile_eps(input int tile);
    return tile_mem[tile][31:0];
  endfunction

  function automatic int tile_rows(input int tile);
    return int'(tile_mem[tile][38:32]) + 1;
  endfunction

  function automatic bit tile_mode(input int tile);
    return tile_mem[tile][40];
  endfunction

  function automatic bit tile_half(input int tile);
    return tile_mem[tile][44];
  endfunction

  function automatic bit tile_late_load(input int tile);
    return tile_mem[tile][45];
  endfunction

  function automatic int tile_beats(input int tile);
    return int'(tile_mem[tile][63:48]);
  endfunction

  function automatic int tile_first_beat(input int tile);
    return int'(tile_mem[tile][79:64]);
  endfunction

  function automatic int tile_first_expect(input int tile);
    return int'(tile_mem[tile][95:80]);
  endfunction

  function automatic int tile_repeat(input int tile);
    return int'(tile_mem[tile][103:96]);
  endfunction

  function automatic int tile_section(input int tile);
    return int'(tile_mem[tile][111:104]);
  endfunction

  function automatic int tile_first_alternate(input int tile);
    return int'(tile_mem[tile][127:112]);
  endfunction

  // expected results

  function automatic bit lane_passes(input logic [335:0] expected, input int lane, input int wide_index, input logic [15:0] code);
    logic [15:0] low = expected[16 * lane +: 16];
    logic [3:0] span = expected[256 + 4 * lane +: 4];
    if (span == 4'hF) begin
      return key(code) >= key(low) && key(code) <= key(wide_mem[wide_index][15:0]);
    end
    return key(code) >= key(low) && key(code) - key(low) <= int'(span);
  endfunction

  // a lane must lie in the accuracy interval and equal the bit-accurate code
  function automatic int first_bad_lane(input int expect_line, input logic [255:0] data);
    logic [335:0] expected = expect_mem[expect_line];
    int wide_index = int'(expected[335:320]);
    for (int lane = 0; lane < 16; lane++) begin
      if (!lane_passes(expected, lane, wide_index, data[16 * lane +: 16]) || data[16 * lane +: 16] !== exact_mem[expect_line][16 * lane +: 16]) begin
        return lane;
      end
      if (expected[256 + 4 * lane +: 4] == 4'hF) begin
        wide_index++;
      end
    end
    return -1;
  endfunction

  function automatic string describe_lane(input int expect_line, input int lane, input logic [255:0] data);
    logic [335:0] expected = expect_mem[expect_line];
    int wide_index = int'(expected[335:320]);
    logic [15:0] high;
    for (int other = 0; other < lane; other++) begin
      if (expected[256 + 4 * other +: 4] == 4'hF) begin
        wide_index++;
      end
    end
    if (expected[256 + 4 * lane +: 4] == 4'hF) begin
      high = wide_mem[wide_index][15:0];
    end else begin
      high = code_of_key(key(expected[16 * lane +: 16]) + int'(expected[256 + 4 * lane +: 4]));
    end
    return $sformatf("lane %0d gave %04h, expected %04h to %04h by key and %04h by the bit-accurate model", lane, data[16 * lane +: 16],
                     expected[16 * lane +: 16], high, exact_mem[expect_line][16 * lane +: 16]);
  endfunction

  // stream engine

  typedef enum int {ITEM_IDLE, ITEM_BEAT, ITEM_BARRIER, ITEM_PAUSE} item_kind_t;

  typedef struct {
    item_kind_t kind;
    int tile;
    bit pass2;
    int beat_line;
    int expect_line;
    int alternate_line;
    int row;
    int beat;
    bit first_of_pass;
    bit last_of_pass;
  } item_t;

  typedef struct {
    longint sampled;
    int expect_line;
    int alternate_line;
    bit row_end;
    int tile;
    int row;
    int beat;
  } result_t;

  item_t stream[$];
  result_t pending[$];

  bit tile_ready [TILE_DEPTH];
  bit tile_started [TILE_DEPTH];
  bit pass2_started [TILE_DEPTH];
  bit tile_done [TILE_DEPTH];
  longint pass_first [TILE_DEPTH][2];
  longint pass_last [TILE_DEPTH][2];
  int pass_beats [TILE_DEPTH][2];
  longint pass1_end [128];
  longint tile_first_edge [TILE_DEPTH];
  int beats_driven = 0;
  int tiles_started = 0;
  int least_gap = 1 << 30;
  bit paused = 1'b0;
  bit pause_release = 1'b0;
  int last_row_driven = 0;
  bit last_pass_driven = 1'b0;

  bit core_judge = 1'b0;
  longint core_quiet_until = 0;
  int largest_latency = 0;
  int results_checked = 0;

  longint load_done_edge = 64'h7FFF_FFFF_FFFF_FFFF;
  bit old_word_seen = 1'b0;
  bit new_word_seen = 1'b0;
  bit word_changed = 1'b0;
  int last_version_row = -1;
  int last_version_word = -1;
  int last_version = 0;

  task automatic drive_idle();
    in_valid = 1'b0;
    in_data = noise256();
    in_row_end = 1'($urandom);
  endtask

  task automatic drive_item(input item_t item);
    logic [287:0] line = beat_mem[item.beat_line];
    longint sampled = core_edge + 1;
    int pass = item.pass2 ? 1 : 0;
    result_t result;

    in_valid = 1'b1;
    in_data = line[255:0];
    in_row_end = line[256];
    beats_driven++;
    last_row_driven = item.row;
    last_pass_driven = item.pass2;

    if (item.first_of_pass) begin
      pass_first[item.tile][pass] = sampled;
      pass_beats[item.tile][pass] = 0;
      if (!item.pass2) begin
        tile_started[item.tile] = 1'b1;
        tile_first_edge[item.tile] = sampled;
        tiles_started++;
      end else begin
        pass2_started[item.tile] = 1'b1;
      end
    end
    pass_beats[item.tile][pass]++;
    pass_last[item.tile][pass] = sampled;
    if (item.last_of_pass && item.pass2) begin
      tile_done[item.tile] = 1'b1;
    end

    if (!item.pass2) begin
      if (line[256]) begin
        pass1_end[item.row] = sampled;
      end
      return;
    end

    if (item.beat == 0) begin
      if (sampled - pass1_end[item.row] < GAP) begin
        fail($sformatf("stimulus breaks the statistics gap at tile %0d row %0d", item.tile, item.row));
      end
      if (sampled - pass1_end[item.row] < least_gap) begin
        least_gap = int'(sampled - pass1_end[item.row]);
      end
    end
    result.sampled = sampled;
    result.expect_line = item.expect_line;
    result.alternate_line = item.alternate_line;
    result.row_end = line[256];
    result.tile = item.tile;
    result.row = item.row;
    result.beat = item.beat;
    pending.push_back(result);
  endtask

  task automatic drive_next();
    forever begin
      if (stream.size() == 0) begin
        drive_idle();
        return;
      end
      case (stream[0].kind)
        ITEM_BARRIER: begin
          if (!tile_ready[stream[0].tile]) begin
            drive_idle();
            return;
          end
          void'(stream.pop_front());
        end
        ITEM_PAUSE: begin
          if (!pause_release) begin
            paused = 1'b1;
            drive_idle();
            return;
          end
          paused = 1'b0;
          pause_release = 1'b0;
          void'(stream.pop_front());
        end
        ITEM_IDLE: begin
          void'(stream.pop_front());
          drive_idle();
          return;
        end
        default: begin
          drive_item(stream.pop_front());
          return;
        end
      endcase
    end
  endtask

  task automatic check_alternate(input result_t result);
    int old_bad = first_bad_lane(result.expect_line, out_data);
    int new_bad = first_bad_lane(result.alternate_line, out_data);
    int version;
    int word = result.beat / 2;

    if (old_bad >= 0 && new_bad >= 0) begin
      fail($sformatf("tile %0d row %0d beat %0d matches neither the old nor the new gamma/beta word: %s", result.tile, result.row, result.beat,
                     describe_lane(result.expect_line, old_bad, out_data)));
    end
    version = old_bad < 0 && new_bad < 0 ? 0 : (new_bad < 0 ? 2 : 1);
    if (version == 1 && new_word_seen) begin
      fail($sformatf("tile %0d row %0d beat %0d uses the old gamma/beta word after the new one", result.tile, result.row, result.beat));
    end
    if (version == 1 && result.sampled > load_done_edge) begin
      fail($sformatf("tile %0d row %0d beat %0d uses the old gamma/beta word after its load was acknowledged", result.tile, result.row, result.beat));
    end
    if (version == 1) begin
      old_word_seen = 1'b1;
    end
    if (version == 2) begin
      new_word_seen = 1'b1;
    end
    if (version != 0 && last_version_row == result.row && last_version_word == word && last_version != version) begin
      fail($sformatf("tile %0d row %0d beats %0d and %0d mix the old and new gamma/beta word", result.tile, result.row, result.beat - 1, result.beat));
    end
    if (version != 0) begin
      last_version_row = result.row;
      last_version_word = word;
      last_version = version;
    end
  endtask

  task automatic check_core_outputs();
    result_t result;
    int bad;
    int latency;

    if (!core_judge || core_edge < core_quiet_until) begin
      return;
    end
    if (out_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail("out_valid high with no pass-2 beat in flight");
      end
      result = pending.pop_front();
      latency = int'(core_edge - result.sampled);
      if (latency > largest_latency) begin
        largest_latency = latency;
      end
      if (latency != LATENCY) begin
        fail($sformatf("result of tile %0d row %0d beat %0d came %0d edges after its beat, not %0d", result.tile, result.row, result.beat, latency, LATENCY));
      end
      if (out_row_end !== result.row_end) begin
        fail($sformatf("out_row_end is %b for tile %0d row %0d beat %0d", out_row_end, result.tile, result.row, result.beat));
      end
      if (result.alternate_line != 0) begin
        check_alternate(result);
      end else begin
        bad = first_bad_lane(result.expect_line, out_data);
        if (bad >= 0) begin
          fail($sformatf("tile %0d row %0d beat %0d: %s", result.tile, result.row, result.beat, describe_lane(result.expect_line, bad, out_data)));
        end
      end
      results_checked++;
    end else if (out_valid === 1'b0) begin
      if (out_data !== '0) begin
        fail("out_data is not zero while out_valid is low");
      end
      if (out_row_end !== 1'b0) begin
        fail("out_row_end is high while out_valid is low");
      end
      if (pending.size() != 0 && core_edge - pending[0].sampled >= LATENCY) begin
        fail($sformatf("no result for tile %0d row %0d beat %0d", pending[0].tile, pending[0].row, pending[0].beat));
      end
    end else begin
      fail("out_valid is unknown");
    end
  endtask

  always @(negedge clk_core) begin
    check_core_outputs();
    drive_next();
  end

  // tiles

  task automatic queue_tile(input int tile, input int pause_at = -1, input int pass2_rows = -1);
    item_t item;
    int unique_beats = tile_beats(tile);
    int copies = tile_repeat(tile);
    int first_beat = tile_first_beat(tile);
    int first_expect = tile_first_expect(tile);
    int first_alternate = tile_first_alternate(tile);
    int count = 0;
    int rows = tile_rows(tile);
    logic [287:0] line;

    if (rows % copies != 0 || unique_beats == 0) begin
      fail($sformatf("tile %0d is malformed", tile));
    end
    item.kind = ITEM_BARRIER;
    item.tile = tile;
    stream.push_back(item);
    for (int pass = 0; pass < 2; pass++) begin
      int row = 0;
      int beat = 0;
      for (int copy = 0; copy < copies; copy++) begin
        for (int index = 0; index < unique_beats; index++) begin
          line = beat_mem[first_beat + index];
          if (count == pause_at) begin
            item.kind = ITEM_PAUSE;
            stream.push_back(item);
          end
          if (pass == 1 && row == pass2_rows) begin
            return;
          end
          for (int idle = 0; idle < int'(pass == 1 ? line[287:276] : line[275:264]); idle++) begin
            item.kind = ITEM_IDLE;
            stream.push_back(item);
          end
          item.kind = ITEM_BEAT;
          item.tile = tile;
          item.pass2 = pass == 1;
          item.beat_line = first_beat + index;
          item.expect_line = first_expect + index;
          item.alternate_line = first_alternate != 0 ? first_alternate + index : 0;
          item.row = row;
          item.beat = beat;
          item.first_of_pass = copy == 0 && index == 0;
          item.last_of_pass = copy == copies - 1 && index == unique_beats - 1;
          stream.push_back(item);
          count++;
          beat++;
          if (line[256]) begin
            row++;
            beat = 0;
          end
        end
      end
      if (row != rows) begin
        fail($sformatf("tile %0d has %0d rows in its beats, not %0d", tile, row, rows));
      end
    end
  endtask

  task automatic wait_core(input int edges);
    repeat (edges) @(negedge clk_core);
  endtask

  task automatic wait_cfg(input int edges);
    repeat (edges) @(negedge clk_cfg);
  endtask

  task automatic wait_stream_empty();
    while (stream.size() != 0) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_tile_beats(input int tile, input int beats);
    while (!tile_started[tile]) begin
      @(negedge clk_core);
    end
    while (pass_beats[tile][0] + (pass2_started[tile] ? pass_beats[tile][1] : 0) < beats && !tile_done[tile]) begin
      @(negedge clk_core);
    end
  endtask

  task automatic drain();
    wait_stream_empty();
    while (pending.size() != 0) begin
      @(negedge clk_core);
    end
    wait_core(LATENCY + 4);
  endtask

  // control port host

  event cfg_tick;
  bit cfg_judge = 1'b0;
  longint cfg_quiet_until = 0;
  bit cfg_lock = 1'b0;
  bit access_open = 1'b0;
  bit access_local = 1'b0;
  bit access_write = 1'b0;
  logic [7:0] access_address = '0;
  longint access_start = 0;
  bit access_done = 1'b0;
  logic [31:0] access_value = '0;
  longint ack_core_edge = 0;
  bit cfg_abort = 1'b0;
  bit core_pin_low = 1'b0;
  longint core_fall_cfg_edge = 0;
  longint core_rise_cfg_edge = 0;
  bit last_access_held = 1'b0;
  int cfg_acks = 0;

  task automatic check_cfg_outputs();
    if (!cfg_judge || cfg_edge < cfg_quiet_until) begin
      return;
    end
    if (cfg_ack === 1'b1) begin
      if (!access_open) begin
        fail("cfg_ack high with no access in progress");
      end
      if (access_local && cfg_edge != access_start + LOCAL_ACK) begin
        fail($sformatf("access to %02h acknowledged %0d edges after it started, not %0d", access_address, cfg_edge - access_start, LOCAL_ACK));
      end
      if (!access_local && cfg_edge <= access_start) begin
        fail($sformatf("access to %02h acknowledged at the edge that started it", access_address));
      end
      if (!access_local && core_pin_low && cfg_edge > core_fall_cfg_edge + CFG_SETTLE) begin
        fail($sformatf("access to core address %02h acknowledged during core reset", access_address));
      end
      if (access_write && cfg_rdata !== '0) begin
        fail($sformatf("cfg_rdata is %08h on a write acknowledge", cfg_rdata));
      end
      access_value = cfg_rdata;
      cfg_acks++;
      access_done = 1'b1;
      access_open = 1'b0;
      ack_core_edge = core_edge;
    end else if (cfg_ack === 1'b0) begin
      if (cfg_rdata !== '0) begin
        fail($sformatf("cfg_rdata is %08h while cfg_ack is low", cfg_rdata));
      end
      if (access_open && access_local && cfg_edge >= access_start + LOCAL_ACK) begin
        fail($sformatf("access to %02h not acknowledged %0d edges after it started", access_address, LOCAL_ACK));
      end
    end else begin
      fail("cfg_ack is unknown");
    end
  endtask

  always @(negedge clk_cfg) begin
    check_cfg_outputs();
    ->cfg_tick;
  end

  task automatic cfg_idle_inputs();
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic cfg_acquire();
    while (cfg_lock) begin
      @(cfg_tick);
    end
    cfg_lock = 1'b1;
  endtask

  // an access is raised just after a falling edge, so the next rising edge starts it
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value, input longint start = -1);
    longint limit_from;

    cfg_acquire();
    if (start < 0) begin
      @(cfg_tick);
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : $urandom;
    access_local = address < 8'h10;
    access_write = write;
    access_address = address;
    access_start = start < 0 ? cfg_edge + 1 : start;
    access_done = 1'b0;
    access_open = 1'b1;
    last_access_held = 1'b0;
    while (!access_done) begin
      @(cfg_tick);
      if (cfg_abort) begin
        access_open = 1'b0;
        cfg_idle_inputs();
        value = 'x;
        cfg_lock = 1'b0;
        return;
      end
      limit_from = access_start;
      if (core_pin_low) begin
        last_access_held = 1'b1;
        limit_from = cfg_edge;
      end else if (core_rise_cfg_edge > limit_from) begin
        limit_from = core_rise_cfg_edge;
      end
      if (!access_done && cfg_edge > limit_from + CORE_ACK_LIMIT) begin
        fail($sformatf("access to %02h not acknowledged within %0d clk_cfg cycles", address, CORE_ACK_LIMIT));
      end
    end
    value = access_value;
    cfg_idle_inputs();
    cfg_lock = 1'b0;
  endtask

  task automatic cfg_write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read_reg(input logic [7:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] value;
    cfg_read_reg(address, value);
    if (value !== expected) begin
      fail($sformatf("register %02h reads %08h, expected %08h %s", address, value, expected, what));
    end
  endtask

  // unit model: settings and gamma/beta

  bit pend_mode = 1'b0;
  logic [6:0] pend_rows = '0;
  logic [31:0] pend_eps = '0;
  bit pend_commit = 1'b0;
  bit act_mode = 1'b0;
  logic [6:0] act_rows = '0;
  logic [31:0] act_eps = '0;
  logic [12:0] prm_address = '0;
  logic [127:0] gb_image [int];
  logic [95:0] gb_staging [8];

  task automatic model_core_reset();
    pend_mode = 1'b0;
    pend_rows = 7'd127;
    pend_eps = EPS_DEFAULT;
    pend_commit = 1'b0;
    act_mode = 1'b0;
    act_rows = 7'd127;
    act_eps = EPS_DEFAULT;
    prm_address = '0;
    for (int partition = 0; partition < 8; partition++) begin
      gb_staging[partition] = '0;
    end
    tiles_started = 0;
  endtask

  function automatic logic [31:0] active_word();
    return {17'b0, act_rows, 7'b0, act_mode};
  endfunction

  task automatic prm_write(input logic [31:0] data);
    int partition = int'(prm_address[12:10]);
    int word = int'(prm_address[9:2]);
    int slice = int'(prm_address[1:0]);

    cfg_write_reg(ADDR_PRM_DATA, data);
    if (slice == 3) begin
      gb_image[partition * 256 + word] = {data, gb_staging[partition]};
    end else begin
      gb_staging[partition][32 * slice +: 32] = data;
    end
    prm_address = prm_address + 13'd1;
  endtask

  task automatic prm_seek(input logic [12:0] address);
    if (prm_address != address) begin
      cfg_write_reg(ADDR_PRM_ADDR, {19'b0, address});
      prm_address = address;
    end
  endtask

  task automatic prm_check_word(input int partition, input int word);
    logic [31:0] value;
    logic [127:0] expected;

    if (!gb_image.exists(partition * 256 + word)) begin
      fail($sformatf("no gamma/beta word %0d of partition %0d to check", word, partition));
    end
    expected = gb_image[partition * 256 + word];
    prm_seek(13'(partition * 1024 + word * 4));
    for (int slice = 0; slice < 4; slice++) begin
      cfg_read_reg(ADDR_PRM_DATA, value);
      prm_address = prm_address + 13'd1;
      if (value !== expected[32 * slice +: 32]) begin
        fail($sformatf("gamma/beta partition %0d word %0d slice %0d reads %08h, expected %08h", partition, word, slice, value, expected[32 * slice +: 32]));
      end
    end
  endtask

  // loads one section and notes when a word that pass 2 reads (below used_words) changes
  task automatic load_section(input int section, input int used_words = 0);
    int changed = 0;
    int words = 0;
    for (int line = 1; line <= prm_count; line++) begin
      if (int'(prm_mem[line][143:140]) == section) begin
        words += int'(prm_mem[line][159:144]);
      end
    end
    if (words > BULK_WORDS && stream.size() == 0 && pending.size() == 0) begin
      set_core_period(bulk_period_ps);
    end
    for (int line = 1; line <= prm_count; line++) begin
      if (int'(prm_mem[line][143:140]) == section) begin
        int partition = int'(prm_mem[line][138:136]);
        int first = int'(prm_mem[line][135:128]);
        for (int word = first; word < first + int'(prm_mem[line][159:144]); word++) begin
          prm_seek(13'(partition * 1024 + word * 4));
          for (int slice = 0; slice < 4; slice++) begin
            prm_write(prm_mem[line][32 * slice +: 32]);
          end
          if (word < used_words) begin
            load_done_edge = ack_core_edge;
            word_changed = 1'b1;
            changed++;
          end
        end
      end
    end
    if (changed > 1) begin
      fail("a load during pass 2 changes more than one word in use");
    end
    set_core_period(core_period_ps);
  endtask

  function automatic int longest_row(input int tile);
    int longest = 0;
    int length = 0;
    for (int index = 0; index < tile_beats(tile); index++) begin
      length++;
      if (beat_mem[tile_first_beat(tile) + index][256]) begin
        longest = length > longest ? length : longest;
        length = 0;
      end
    end
    return longest;
  endfunction

  task automatic check_section(input int section);
    for (int line = 1; line <= prm_count; line++) begin
      if (int'(prm_mem[line][143:140]) == section) begin
        int first = int'(prm_mem[line][135:128]);
        for (int word = first; word < first + int'(prm_mem[line][159:144]); word++) begin
          prm_check_word(int'(prm_mem[line][138:136]), word);
        end
      end
    end
  endtask

  // pending registers in random order, then COMMIT
  task automatic write_settings(input bit mode, input logic [6:0] rows, input logic [31:0] eps, input bit commit = 1'b1);
    int order[$] = '{0, 1, 2};
    order.shuffle();
    foreach (order[step]) begin
      case (order[step])
        0: begin
          cfg_write_reg(ADDR_MODE, {$urandom} & ~32'h1 | 32'(mode));
          pend_mode = mode;
        end
        1: begin
          cfg_write_reg(ADDR_ROWS, {$urandom} & ~32'h7F | 32'(rows));
          pend_rows = rows;
        end
        default: begin
          cfg_write_reg(ADDR_EPSILON, eps);
          pend_eps = eps;
        end
      endcase
    end
    if (commit) begin
      cfg_write_reg(ADDR_COMMIT, {$urandom} | 32'h1);
      pend_commit = 1'b1;
    end
  endtask

  function automatic bit tile_needs_commit(input int tile);
    return tile_mode(tile) != act_mode || 7'(tile_rows(tile) - 1) != act_rows || (tile_mode(tile) && tile_eps(tile) != act_eps);
  endfunction

  task automatic take_pending();
    if (pend_commit) begin
      act_mode = pend_mode;
      act_rows = pend_rows;
      act_eps = pend_eps;
      pend_commit = 1'b0;
    end
  endtask

  // the pending set of a tile, written while the stream may run, then the tile is released
  task automatic prepare_tile(input int tile, input bit check_commit = 1'b0);
    if (tile_needs_commit(tile) || pend_commit) begin
      write_settings(tile_mode(tile), 7'(tile_rows(tile) - 1), tile_eps(tile));
      if (check_commit) begin
        expect_reg(ADDR_COMMIT, 32'h1, "before the tile takes the pending set");
      end
    end
    tile_ready[tile] = 1'b1;
  endtask

  task automatic note_tile_start(input int tile);
    while (!tile_started[tile]) begin
      @(negedge clk_core);
    end
    wait_core(2);
    take_pending();
  endtask

  // tiles back to back, each tile's settings written at a random point of the tile before
  task automatic play_tiles(input int first, input int last, input bit check_commit = 1'b0, input int spread = 100);
    for (int tile = first; tile <= last; tile++) begin
      if (tile_section(tile) != 0 && !tile_late_load(tile)) begin
        drain();
        load_section(tile_section(tile));
      end
      if (!tile_ready[tile]) begin
        prepare_tile(tile, check_commit);
      end
      queue_tile(tile);
      note_tile_start(tile);
      if (tile_late_load(tile)) begin
        while (!pass2_started[tile]) begin
          @(negedge clk_core);
        end
        wait_core($urandom_range(32, 0));
        load_section(tile_section(tile), (longest_row(tile) + 1) / 2);
      end
      if (tile < last && (tile_section(tile + 1) == 0 || tile_late_load(tile + 1))) begin
        wait_tile_beats(tile, $urandom_range(2 * tile_beats(tile) * tile_repeat(tile) * spread / 100, 0));
        prepare_tile(tile + 1, check_commit);
      end
    end
  endtask

  // start of every run

  task automatic clear_tables();
    for (int tile = 0; tile < TILE_DEPTH; tile++) begin
      tile_ready[tile] = 1'b0;
      tile_started[tile] = 1'b0;
      pass2_started[tile] = 1'b0;
      tile_done[tile] = 1'b0;
      tile_first_edge[tile] = 0;
      for (int pass = 0; pass < 2; pass++) begin
        pass_first[tile][pass] = 0;
        pass_last[tile][pass] = 0;
        pass_beats[tile][pass] = 0;
      end
    end
    for (int row = 0; row < 128; row++) begin
      pass1_end[row] = 0;
    end
  endtask

  task automatic start_unit(input bit release_core = 1'b1);
    in_valid = 1'b0;
    in_data = '0;
    in_row_end = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_pin_low = 1'b1;
    cfg_idle_inputs();
    model_core_reset();
    clocks_ready = 1'b1;

    // outputs count once the resets have acted
    wait_cfg(CFG_SETTLE);
    cfg_judge = 1'b1;
    wait_core(RESET_SETTLE);
    core_judge = 1'b1;
    @(negedge clk_cfg);
    #100;
    rst_cfg_n = 1'b1;
    wait_cfg(4);
    if (release_core) begin
      release_core_reset();
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    #40;
    rst_core_n = 1'b1;
    core_pin_low = 1'b0;
    core_rise_cfg_edge = cfg_edge;
  endtask

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_pin_low = 1'b1;
    core_fall_cfg_edge = cfg_edge;
    stream.delete();
    pending.delete();
    core_quiet_until = core_edge + RESET_SETTLE;
    model_core_reset();
  endtask

  // rst_core_n low at exactly the given number of clk_core edges, counted by the bench
  task automatic pulse_core_reset(input int edges);
    int low_before = core_low_edges;

    assert_core_reset();
    wait_core(edges - 1);
    release_core_reset();
    if (core_low_edges - low_before != edges) begin
      fail($sformatf("stimulus: rst_core_n sampled low at %0d edges, not %0d", core_low_edges - low_before, edges));
    end
  endtask

  task automatic finish_run();
    drain();
    while (cfg_lock) begin
      @(negedge clk_cfg);
    end
    wait_cfg(2);
    if (access_open) begin
      fail("control access still open at the end");
    end
    $display("results checked %0d, least statistics gap %0d", results_checked, least_gap);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs

  function automatic real pass_rate(input int tile, input int pass);
    return 16.0 * real'(pass_beats[tile][pass]) / real'(pass_last[tile][pass] - pass_first[tile][pass] + 1);
  endfunction

  task automatic run_workload();
    real rate;

    load_case("workload");
    start_unit();
    play_tiles(1, 2, 1'b0, 50);
    drain();
    rate = pass_rate(1, 0);
    for (int tile = 1; tile <= 2; tile++) begin
      for (int pass = 0; pass < 2; pass++) begin
        if (pass_rate(tile, pass) < rate) begin
          rate = pass_rate(tile, pass);
        end
      end
    end
    if (results_checked != 2 * 2048) begin
      fail($sformatf("%0d results checked, not %0d", results_checked, 2 * 2048));
    end
    $display("FIGURE elements_per_cycle %0.2f", rate);
    $display("FIGURE pass2_latency_cycles %0d", largest_latency);
  endtask

  task automatic run_lengths();
    load_case("lengths");
    start_unit();
    play_tiles(1, tile_count);
  endtask

  task automatic run_gap();
    load_case("gap");
    start_unit();
    play_tiles(1, tile_count);
    drain();
    if (least_gap != GAP) begin
      fail($sformatf("least statistics gap played was %0d, not %0d", least_gap, GAP));
    end
  endtask

  task automatic run_numerics();
    load_case("numerics");
    start_unit();
    play_tiles(1, tile_count);
  endtask

  task automatic run_low_bits();
    load_case("low_bits");
    start_unit();
    play_tiles(1, tile_count);
  endtask

  task automatic expect_position(input string when);
    logic [31:0] value;
    cfg_read_reg(ADDR_POSITION, value);
    if (value !== {16'(tiles_started), 7'b0, last_pass_driven, 1'b0, 7'(last_row_driven)}) begin
      fail($sformatf("POSITION reads %08h %s, expected tile count %0d, pass %0d, row %0d", value, when, tiles_started, last_pass_driven + 1, last_row_driven));
    end
  endtask

  // mixed tiles, and a tile that starts on a half-written pending set
  task automatic run_mixed();
    int half = 0;

    load_case("mixed");
    cfg_phase_ps = $urandom_range(9999, 0);
    start_unit();
    for (int tile = 1; tile <= tile_count; tile++) begin
      if (tile_half(tile)) begin
        half = tile;
      end
    end
    if (half < 2 || half == tile_count) begin
      fail("mixed case has no tile that starts on a half-written set");
    end

    // a pause in pass 1 of the first tile shows POSITION mid-row
    load_section(tile_section(1));
    prepare_tile(1, 1'b1);
    queue_tile(1, 18);
    note_tile_start(1);
    while (!paused) begin
      @(negedge clk_core);
    end
    expect_position("while paused in pass 1");
    pause_release = 1'b1;
    while (paused) begin
      @(negedge clk_core);
    end
    if (half > 2) begin
      wait_tile_beats(1, $urandom_range(2 * tile_beats(1), 0));
      prepare_tile(2, 1'b1);
      play_tiles(2, half - 1, 1'b1);
    end
    expect_reg(ADDR_COMMIT, 32'h0, "after the tile took the pending set");

    // part of the next set, with no commit, before the tile starts
    cfg_write_reg(ADDR_MODE, 32'(tile_mode(half + 1)));
    pend_mode = tile_mode(half + 1);
    cfg_write_reg(ADDR_EPSILON, tile_eps(half + 1));
    pend_eps = tile_eps(half + 1);
    if (tile_needs_commit(half)) begin
      fail("the half-written tile must keep the settings of the tile before it");
    end
    tile_ready[half] = 1'b1;
    queue_tile(half, tile_beats(half) + tile_beats(half) / 2 + 1);
    note_tile_start(half);
    while (!paused) begin
      @(negedge clk_core);
    end
    expect_reg(ADDR_ACTIVE, active_word(), "while the pending set is half written");
    expect_reg(ADDR_ACTIVE_EPSILON, act_eps, "while the pending set is half written");
    expect_reg(ADDR_COMMIT, 32'h0, "while the pending set is half written");
    expect_reg(ADDR_MODE, 32'(pend_mode));
    expect_reg(ADDR_EPSILON, pend_eps);
    expect_position("while paused in pass 2");
    pause_release = 1'b1;
    while (paused) begin
      @(negedge clk_core);
    end

    cfg_write_reg(ADDR_ROWS, 32'(tile_rows(half + 1) - 1));
    pend_rows = 7'(tile_rows(half + 1) - 1);
    cfg_write_reg(ADDR_COMMIT, 32'h1);
    pend_commit = 1'b1;
    expect_reg(ADDR_COMMIT, 32'h1, "before the tile takes the pending set");
    tile_ready[half + 1] = 1'b1;
    play_tiles(half + 1, tile_count, 1'b1);
    drain();
    expect_reg(ADDR_ACTIVE, active_word(), "after the last tile");
    expect_reg(ADDR_ACTIVE_EPSILON, act_eps, "after the last tile");
    expect_reg(ADDR_COMMIT, 32'h0, "after the last tile");
  endtask

  // gamma/beta loads, read-back, and loads while pass 2 reads the SRAM
  task automatic run_params();
    load_case("params");
    cfg_phase_ps = $urandom_range(9999, 0);
    start_unit();
    play_tiles(1, tile_count);
    expect_reg(ADDR_PRM_ADDR, 32'(prm_address), "after the loads");
    while (!pass2_started[tile_count]) begin
      @(negedge clk_core);
    end
    for (int section = 1; section <= 2; section++) begin
      check_section(section);
    end
    drain();
    if (!word_changed || !(old_word_seen && new_word_seen)) begin
      fail("the word loaded during pass 2 did not change between rows of the tile");
    end
    check_section(2);
  endtask

  task automatic push_idle();
    item_t item;
    item.kind = ITEM_IDLE;
    stream.push_back(item);
  endtask

  task automatic clear_tile(input int tile);
    tile_started[tile] = 1'b0;
    pass2_started[tile] = 1'b0;
    tile_done[tile] = 1'b0;
  endtask

  // the first beat after a core reset is sampled at the third clk_core edge
  task automatic restart_after_core_reset(input int tile, input int pass2_rows = -1);
    longint release_edge;

    release_core_reset();
    release_edge = core_edge;
    push_idle();
    clear_tile(tile);
    tile_ready[tile] = 1'b1;
    queue_tile(tile, -1, pass2_rows);
    while (!tile_started[tile]) begin
      @(negedge clk_core);
    end
    if (tile_first_edge[tile] != release_edge + 3) begin
      fail($sformatf("first beat after the core reset sampled %0d edges after the release", tile_first_edge[tile] - release_edge));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit write_done;

    load_case("core_reset");
    cfg_phase_ps = $urandom_range(9999, 0);
    start_unit();
    load_section(1);

    // a gamma/beta word half written before the reset
    prm_seek(13'(3 * 1024 + 100 * 4));
    prm_write(32'h1111_2222);
    prm_write(32'h3333_4444);

    // reset in pass 2 of a layer-norm tile
    prepare_tile(1);
    queue_tile(1);
    note_tile_start(1);
    wait_tile_beats(1, tile_beats(1) + 16 + $urandom_range(30, 0));
    wait_core($urandom_range(3, 0));
    #($urandom_range(900, 0));
    assert_core_reset();
    wait_cfg(CFG_SETTLE + 1);
    expect_reg(ADDR_STATUS, 32'h1, "during core reset");
    expect_reg(ADDR_ID, UNIT_ID, "during core reset");
    fork
      begin
        expect_reg(ADDR_MODE, 32'h0, "after the core reset");
        if (!last_access_held) begin
          fail("a core access during core reset was not held");
        end
      end
      begin
        wait_cfg(6);
        restart_after_core_reset(2);
      end
    join
    note_tile_start(2);
    expect_reg(ADDR_ACTIVE, 32'h0000_7F00, "after the core reset");
    expect_reg(ADDR_COMMIT, 32'h0, "after the core reset");
    wait_cfg(4);
    expect_reg(ADDR_STATUS, 32'h0, "after the core reset");

    // the reset cleared the staging register and kept the SRAM
    prm_seek(13'(3 * 1024 + 100 * 4 + 2));
    prm_write(32'h5555_6666);
    prm_write(32'h7777_8888);
    if (gb_image[3 * 256 + 100] !== 128'h7777_8888_5555_6666_0000_0000_0000_0000) begin
      fail("bench staging model is wrong");
    end
    prm_check_word(3, 100);
    prm_check_word(6, 5);
    wait_tile_beats(2, $urandom_range(3000, 0));
    prepare_tile(3);
    queue_tile(3);
    note_tile_start(3);

    // reset in pass 1, with a core write in flight
    wait_tile_beats(3, $urandom_range(tile_beats(3) - 4, 4));
    write_done = 1'b0;
    fork
      begin
        cfg_write_reg(ADDR_ROWS, 32'd5);
        write_done = 1'b1;
      end
    join_none
    wait_cfg(1 + $urandom_range(2, 0));
    #($urandom_range(9000, 100));
    assert_core_reset();
    wait_core($urandom_range(60, 20));
    restart_after_core_reset(2, 2);
    while (!write_done) begin
      @(negedge clk_cfg);
    end
    cfg_read_reg(ADDR_ROWS, value);
    if (value !== 32'd127 && value !== 32'd5) begin
      fail($sformatf("ROWS reads %08h after a write that met the core reset", value));
    end
    expect_reg(ADDR_ACTIVE, 32'h0000_7F00, "after the second core reset");

    // the port keeps the fields of its last access, here a PRM_ADDR write, through a core reset,
    // which must still clear PRM_ADDR
    drain();
    cfg_write_reg(ADDR_PRM_ADDR, 32'h0000_1A5C);
    wait_cfg(2);
    assert_core_reset();
    wait_core(RESET_SETTLE);
    release_core_reset();
    wait_cfg(4);
    expect_reg(ADDR_PRM_ADDR, 32'h0, "after a core reset that followed a PRM_ADDR write");
  endtask

  // core resets of one and two edges in pass 1, at every offset of a 16-beat row

  int core_low_edges = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_low_edges++;
    end
  end

  task automatic reuse_tile(input int tile);
    tile_ready[tile] = 1'b0;
    clear_tile(tile);
  endtask

  // the pin falls after the beat of pass-1 row 8 at the given offset is driven, so the edge that
  // samples that beat is the first of the edges that sample the pin low
  task automatic short_core_reset(input int dropped, input int offset, input int edges);
    longint reset_edge;

    reuse_tile(dropped);
    prepare_tile(dropped);
    queue_tile(dropped);
    while (!tile_started[dropped]) begin
      @(negedge clk_core);
    end
    reset_edge = tile_first_edge[dropped] + 128 + offset;
    while (core_edge < reset_edge - 1) begin
      @(negedge clk_core);
    end
    #100;
    if (pass_beats[dropped][0] != 129 + offset || pass_last[dropped][0] != reset_edge) begin
      fail($sformatf("stimulus: beat %0d of pass 1 is not sampled at edge %0d", 128 + offset, reset_edge));
    end
    pulse_core_reset(edges);
    wait_core(3);
  endtask

  task automatic run_short_reset();
    logic [31:0] value;
    int only = -1;
    int cases = 0;

    load_case("short_reset");
    cfg_phase_ps = $urandom_range(9999, 0);
    void'($value$plusargs("case=%d", only));
    start_unit();
    load_section(1);
    for (int index = 0; index < 32; index++) begin
      int edges = 1 + index / 16;
      int offset = index % 16;
      int dropped = 1 + offset % 2;
      int first = 3 + 2 * (2 * ((offset / 2) % 2) + (offset + edges + 1) % 2);

      if (only >= 0 && index != only) begin
        continue;
      end
      step_name = $sformatf(", case %0d: %0d-edge reset at offset %0d of pass-1 row 8 of tile %0d, then tiles %0d and %0d",
                            index, edges, offset, dropped, first, first + 1);
      short_core_reset(dropped, offset, edges);
      reuse_tile(first);
      reuse_tile(first + 1);
      play_tiles(first, first + 1);
      drain();
      cfg_read_reg(ADDR_POSITION, value);
      if (value[31:16] !== 16'd2) begin
        fail($sformatf("POSITION reads %08h after two tiles", value));
      end
      cases++;
    end
    step_name = "";
    if (results_checked != cases * 2 * 4 * 16) begin
      fail($sformatf("%0d results checked, not %0d", results_checked, cases * 2 * 4 * 16));
    end
  endtask

  // PRM_DATA accesses cut by core resets of one and two edges, at every clk_core edge of their life

  localparam int SWEEP_WRITE_PARTITION = 5;
  localparam int SWEEP_WRITE_WORD = 77;
  localparam int SWEEP_READ_PARTITION = 3;
  localparam int SWEEP_READ_WORD = 5;
  localparam int SWEEP_READ_SLICE = 2;
  localparam int SWEEP_QUIET = 12;
  localparam int SWEEP_PHASE_PS = 100;
  localparam int SWEEP_PHASE_SPAN_PS = 100;

  // the pin falls in the low phase before edge offset, counted from the clk_cfg edge that starts
  // the access, so that edge is the first to sample it low; offset 0 runs the access with no reset
  task automatic prm_access_across_reset(input bit write, input logic [31:0] data, input int offset, input int edges,
                                         output logic [31:0] value, output int ack_edges);
    longint start_core;
    longint reset_edge;
    int acks_before = cfg_acks;
    int phase;
    bit waited = 1'b0;
    bit done = 1'b0;
    logic [31:0] answer;

    // every access starts at the same phase of clk_cfg against clk_core, so that an offset is the
    // same place in the access's life from case to case; the access starts 1.5 clk_cfg periods on
    set_core_period(core_period_ps);
    wait_core(4);
    do begin
      @(cfg_tick);
      phase = int'(($time + 15000 - core_rise_ps) % core_period_ps);
    end while (phase < SWEEP_PHASE_PS || phase >= SWEEP_PHASE_PS + SWEEP_PHASE_SPAN_PS);

    fork
      begin
        cfg_access(write, ADDR_PRM_DATA, data, answer);
        done = 1'b1;
      end
    join_none
    wait (access_open);
    @(posedge clk_cfg);
    if (cfg_edge != access_start) begin
      fail("stimulus: the PRM_DATA access did not start at the expected clk_cfg edge");
    end
    start_core = core_edge;

    if (offset > 0) begin
      reset_edge = start_core + offset;
      if (clk_core) begin
        @(negedge clk_core);
        waited = 1'b1;
      end
      while (core_edge < reset_edge - 1) begin
        @(negedge clk_core);
        waited = 1'b1;
      end
      #(waited ? 100 : 1);
      if (core_edge != reset_edge - 1 || clk_core !== 1'b0) begin
        fail($sformatf("stimulus: rst_core_n does not fall before clk_core edge %0d", reset_edge));
      end
      pulse_core_reset(edges);
    end

    wait (done);
    value = answer;
    ack_edges = int'(ack_core_edge - start_core);

    // the checks that follow are paced by clk_cfg
    set_core_period(bulk_period_ps);

    // a second acknowledge would show here, with no access open
    wait_cfg(SWEEP_QUIET);
    if (cfg_acks - acks_before != 1) begin
      fail($sformatf("PRM_DATA access acknowledged %0d times", cfg_acks - acks_before));
    end
  endtask

  task automatic read_prm_after_reset(input string what);
    logic [31:0] value;
    cfg_read_reg(ADDR_PRM_ADDR, value);
    if (value !== 32'h0 && value !== 32'h1) begin
      fail($sformatf("PRM_ADDR reads %08h after a %s cut by a core reset, expected 0 or 1", value, what));
    end
    prm_address = 13'(value);
  endtask

  task automatic read_prm_word(input int partition, input int word, output logic [127:0] seen);
    logic [31:0] value;
    prm_seek(13'(partition * 1024 + word * 4));
    for (int slice = 0; slice < 4; slice++) begin
      cfg_read_reg(ADDR_PRM_DATA, value);
      prm_address = prm_address + 13'd1;
      seen[32 * slice +: 32] = value;
    end
  endtask

  // slices 1 to 3 of partition 0 word 0 complete the word that the staging register holds
  task automatic complete_first_word();
    prm_seek(13'd1);
    for (int slice = 1; slice < 4; slice++) begin
      prm_write($urandom);
    end
    prm_check_word(0, 0);
  endtask

  task automatic prm_write_case(input int offset, input int edges);
    int target = SWEEP_WRITE_PARTITION * 256 + SWEEP_WRITE_WORD;
    logic [127:0] old_word = gb_image[target];
    logic [127:0] new_word;
    logic [127:0] seen;
    logic [31:0] ignored;
    bit repeated;
    int ack_edges;

    for (int slice = 0; slice < 4; slice++) begin
      new_word[32 * slice +: 32] = $urandom;
      if (new_word[32 * slice +: 32] == old_word[32 * slice +: 32]) begin
        new_word[32 * slice +: 32] = ~old_word[32 * slice +: 32];
      end
    end
    prm_seek(13'(SWEEP_WRITE_PARTITION * 1024 + SWEEP_WRITE_WORD * 4));
    for (int slice = 0; slice < 3; slice++) begin
      prm_write(new_word[32 * slice +: 32]);
    end
    prm_access_across_reset(1'b1, new_word[127:96], offset, edges, ignored, ack_edges);

    // performed before the reset, or again after it as slice 0 of partition 0 word 0
    read_prm_after_reset("PRM_DATA write");
    repeated = prm_address == 13'd1;
    if (repeated) begin
      gb_staging[0][31:0] = new_word[127:96];
    end
    read_prm_word(SWEEP_WRITE_PARTITION, SWEEP_WRITE_WORD, seen);
    if (seen !== new_word && !(repeated && seen === old_word)) begin
      fail($sformatf("partition %0d word %0d reads %032h after a slice-3 write cut by a core reset, with PRM_ADDR %0d after it, expected %032h%s",
                     SWEEP_WRITE_PARTITION, SWEEP_WRITE_WORD, seen, repeated, new_word, repeated ? $sformatf(" or %032h", old_word) : ""));
    end
    gb_image[target] = seen;
    complete_first_word();
  endtask

  task automatic prm_read_case(input int offset, input int edges);
    logic [31:0] first = gb_image[SWEEP_READ_PARTITION * 256 + SWEEP_READ_WORD][32 * SWEEP_READ_SLICE +: 32];
    logic [31:0] again = gb_image[0][31:0];
    logic [31:0] value;
    int ack_edges;

    if (first == again) begin
      fail("stimulus: the two words a cut PRM_DATA read may return are equal");
    end
    prm_seek(13'(SWEEP_READ_PARTITION * 1024 + SWEEP_READ_WORD * 4 + SWEEP_READ_SLICE));
    prm_access_across_reset(1'b0, 32'h0, offset, edges, value, ack_edges);

    // data of the access before the reset, or of its repeat at PRM_ADDR 0
    read_prm_after_reset("PRM_DATA read");
    if (value !== first && !(prm_address == 13'd1 && value === again)) begin
      fail($sformatf("PRM_DATA read cut by a core reset returned %08h with PRM_ADDR %0d after it, expected %08h%s", value, prm_address, first,
                     prm_address == 13'd1 ? $sformatf(" or %08h", again) : ""));
    end
    prm_check_word(SWEEP_READ_PARTITION, SWEEP_READ_WORD);
    complete_first_word();
  endtask

  task automatic run_prm_reset_sweep();
    logic [31:0] value;
    logic [31:0] ignored;
    int ack_edges;
    int span = 0;
    int index = -1;
    int only = -1;
    int cases = 0;
    int results_before;
    int tile = tile_count;

    void'($value$plusargs("case=%d", only));
    drain();

    // the life of an unbroken write and read, in clk_core edges from the clk_cfg edge that starts it
    prm_seek(13'(SWEEP_WRITE_PARTITION * 1024 + SWEEP_WRITE_WORD * 4));
    for (int slice = 0; slice < 3; slice++) begin
      prm_write($urandom);
    end
    value = $urandom;
    prm_access_across_reset(1'b1, value, 0, 0, ignored, ack_edges);
    gb_image[SWEEP_WRITE_PARTITION * 256 + SWEEP_WRITE_WORD] = {value, gb_staging[SWEEP_WRITE_PARTITION]};
    prm_address = prm_address + 13'd1;
    span = ack_edges;
    prm_seek(13'(SWEEP_READ_PARTITION * 1024 + SWEEP_READ_WORD * 4 + SWEEP_READ_SLICE));
    prm_access_across_reset(1'b0, 32'h0, 0, 0, value, ack_edges);
    prm_address = prm_address + 13'd1;
    if (value !== gb_image[SWEEP_READ_PARTITION * 256 + SWEEP_READ_WORD][32 * SWEEP_READ_SLICE +: 32]) begin
      fail($sformatf("PRM_DATA read returned %08h with no reset", value));
    end
    span = ack_edges > span ? ack_edges : span;
    prm_check_word(SWEEP_WRITE_PARTITION, SWEEP_WRITE_WORD);

    // every edge up to the acknowledge and two beyond it
    span = span + 2;
    for (int write = 1; write >= 0; write--) begin
      for (int edges = 1; edges <= 2; edges++) begin
        for (int offset = 1; offset <= span; offset++) begin
          index++;
          if (only >= 0 && index != only) begin
            continue;
          end
          step_name = $sformatf(", PRM_DATA %s case %0d: %0d-edge core reset at clk_core edge %0d of the access", write ? "write" : "read", index,
                                edges, offset);
          if (write) begin
            prm_write_case(offset, edges);
          end else begin
            prm_read_case(offset, edges);
          end
          cases++;
        end
      end
    end
    set_core_period(core_period_ps);
    step_name = ", after the PRM_DATA reset sweep";
    $display("PRM_DATA reset sweep: %0d cases, offsets 1 to %0d", cases, span);

    // gamma and beta loaded again and read back, then the last layer-norm tile again
    for (int section = 1; section <= 2; section++) begin
      load_section(section);
    end
    for (int section = 1; section <= 2; section++) begin
      check_section(section);
    end
    if (!tile_mode(tile)) begin
      fail("the last params tile is not a layer-norm tile");
    end
    results_before = results_checked;
    reuse_tile(tile);
    prepare_tile(tile);
    queue_tile(tile);
    note_tile_start(tile);
    drain();
    if (results_checked - results_before != tile_rows(tile) * 16) begin
      fail($sformatf("%0d results checked after the sweep, not %0d", results_checked - results_before, tile_rows(tile) * 16));
    end
    step_name = "";
  endtask

  task automatic run_zero_variance();
    int only = 0;
    int rows = 0;

    load_case("zero_variance");
    void'($value$plusargs("case=%d", only));
    start_unit();
    if (only > 0) begin
      if (tile_section(only) == 0) begin
        load_section(tile_section(1));
      end
      play_tiles(only, only);
      rows = tile_rows(only);
    end else begin
      play_tiles(1, tile_count);
      for (int tile = 1; tile <= tile_count; tile++) begin
        rows += tile_rows(tile);
      end
    end
    drain();
    if (results_checked != rows * 16) begin
      fail($sformatf("%0d results checked, not %0d", results_checked, rows * 16));
    end
  endtask

  task automatic assert_cfg_reset();
    rst_cfg_n = 1'b0;
    cfg_abort = 1'b1;
    cfg_quiet_until = cfg_edge + CFG_SETTLE;
  endtask

  // raised during the reset and held, so the third clk_cfg edge after the release starts it
  task automatic release_cfg_reset_into(input logic [7:0] address, input logic [31:0] expected);
    longint release_edge;
    logic [31:0] value;

    wait_cfg(CFG_SETTLE + 2);
    cfg_abort = 1'b0;
    @(cfg_tick);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge clk_cfg);
    #100;
    rst_cfg_n = 1'b1;
    release_edge = cfg_edge;
    cfg_access(1'b0, address, 32'h0, value, release_edge + 3);
    if (value !== expected) begin
      fail($sformatf("first access after the control reset read %08h from %02h, expected %08h", value, address, expected));
    end
  endtask

  task automatic run_cfg_reset();
    logic [31:0] value;
    logic [31:0] old_eps;

    load_case("cfg_reset");
    cfg_phase_ps = $urandom_range(9999, 0);
    start_unit();
    load_section(1);
    prepare_tile(1);
    queue_tile(1);
    note_tile_start(1);
    old_eps = pend_eps;

    // a core write in flight when the control reset comes
    wait_tile_beats(1, $urandom_range(tile_beats(1), 10));
    fork
      cfg_write_reg(ADDR_EPSILON, 32'h3F80_0000);
    join_none
    wait_cfg(1 + $urandom_range(1, 0));
    #($urandom_range(9000, 100));
    assert_cfg_reset();
    release_cfg_reset_into(ADDR_ID, UNIT_ID);
    cfg_read_reg(ADDR_EPSILON, value);
    if (value !== old_eps && value !== 32'h3F80_0000) begin
      fail($sformatf("EPSILON reads %08h after a write met the control reset", value));
    end
    pend_eps = value;
    expect_reg(ADDR_ACTIVE, active_word(), "after the control reset");
    expect_reg(ADDR_ACTIVE_EPSILON, act_eps, "after the control reset");
    expect_reg(ADDR_COMMIT, 32'h0, "after the control reset");
    expect_reg(ADDR_MODE, 32'(pend_mode), "after the control reset");
    expect_reg(ADDR_ROWS, 32'(pend_rows), "after the control reset");
    prepare_tile(2);
    queue_tile(2);
    note_tile_start(2);

    // a local access cut by the reset, then a core read at the third edge
    wait_tile_beats(2, $urandom_range(tile_beats(2), 0));
    fork
      cfg_read_reg(ADDR_ID, value);
    join_none
    @(negedge clk_cfg);
    #($urandom_range(9000, 5500));
    assert_cfg_reset();
    release_cfg_reset_into(ADDR_ACTIVE, active_word());
    prepare_tile(3);
    queue_tile(3);
    note_tile_start(3);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0F0F_F0F0, 32'h0};

    load_case("registers");
    start_unit(1'b0);
    patterns[5] = $urandom;

    // control domain answers while the core is still in reset
    expect_reg(ADDR_ID, UNIT_ID);
    expect_reg(ADDR_STATUS, 32'h1, "with the core in reset");
    cfg_write_reg(ADDR_ID, 32'h0);
    cfg_write_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_ID, UNIT_ID, "after a write");
    fork
      begin
        expect_reg(ADDR_ROWS, 32'd127, "held through the core reset");
        if (!last_access_held) begin
          fail("a core access during core reset was not held");
        end
      end
      begin
        wait_cfg(8);
        release_core_reset();
      end
    join
    wait_cfg(6);
    expect_reg(ADDR_STATUS, 32'h0, "after the core reset");

    // reset values
    expect_reg(ADDR_MODE, 32'h0);
    expect_reg(ADDR_ROWS, 32'd127);
    expect_reg(ADDR_EPSILON, EPS_DEFAULT);
    expect_reg(ADDR_COMMIT, 32'h0);
    expect_reg(ADDR_ACTIVE, 32'h0000_7F00);
    expect_reg(ADDR_ACTIVE_EPSILON, EPS_DEFAULT);
    expect_reg(ADDR_POSITION, 32'h0);
    expect_reg(ADDR_PRM_ADDR, 32'h0);

    // every bit of every writable register
    foreach (patterns[index]) begin
      pattern = patterns[index];
      cfg_write_reg(ADDR_MODE, pattern);
      cfg_write_reg(ADDR_ROWS, ~pattern);
      cfg_write_reg(ADDR_EPSILON, pattern ^ 32'h1234_5678);
      cfg_write_reg(ADDR_PRM_ADDR, ~pattern);
      expect_reg(ADDR_MODE, pattern & 32'h1);
      expect_reg(ADDR_ROWS, ~pattern & 32'h7F);
      expect_reg(ADDR_EPSILON, pattern ^ 32'h1234_5678);
      expect_reg(ADDR_PRM_ADDR, ~pattern & 32'h1FFF);
      cfg_write_reg(ADDR_ACTIVE, pattern);
      cfg_write_reg(ADDR_ACTIVE_EPSILON, pattern);
      cfg_write_reg(ADDR_POSITION, pattern);
      expect_reg(ADDR_ACTIVE, 32'h0000_7F00, "after a write");
      expect_reg(ADDR_ACTIVE_EPSILON, EPS_DEFAULT, "after a write");
      expect_reg(ADDR_POSITION, 32'h0, "after a write");
    end
    pend_mode = patterns[5][0];
    pend_rows = 7'(~patterns[5]);
    pend_eps = patterns[5] ^ 32'h1234_5678;
    prm_address = 13'(~patterns[5]);

    // writing 0 to COMMIT has no effect
    cfg_write_reg(ADDR_COMMIT, 32'hFFFF_FFFE);
    expect_reg(ADDR_COMMIT, 32'h0, "after writing 0");
    cfg_write_reg(ADDR_COMMIT, 32'h1);
    expect_reg(ADDR_COMMIT, 32'h1, "after writing 1");
    cfg_write_reg(ADDR_COMMIT, 32'h0);
    expect_reg(ADDR_COMMIT, 32'h1, "after writing 0 over 1");
    pend_commit = 1'b1;

    // PRM_DATA moves PRM_ADDR by one on a write and on a read
    prm_seek(13'h1FFE);
    prm_write(32'hDEAD_BEEF);
    prm_write(32'h0BAD_F00D);
    expect_reg(ADDR_PRM_ADDR, 32'h0, "after writes that wrap");
    cfg_read_reg(ADDR_PRM_DATA, value);
    expect_reg(ADDR_PRM_ADDR, 32'h1, "after a read");
    prm_address = 13'h1;
    if (gb_image[7 * 256 + 255] !== {32'h0BAD_F00D, 32'hDEAD_BEEF, 64'h0}) begin
      fail("bench staging model is wrong");
    end
    prm_seek(13'h1FFC);
    prm_write(32'h0123_4567);
    prm_write(32'h89AB_CDEF);
    prm_write(32'h0F1E_2D3C);
    prm_write(32'h4B5A_6978);
    prm_check_word(7, 255);

    // unmapped addresses read zero and take no write
    set_core_period(bulk_period_ps);
    for (int address = 0; address < 256; address++) begin
      if (!(address inside {[0:1], [16:22], [32:33]})) begin
        cfg_write_reg(8'(address), 32'hFFFF_FFFF);
        expect_reg(8'(address), 32'h0, "at an unmapped address");
      end
    end
    set_core_period(core_period_ps);
    expect_reg(ADDR_ID, UNIT_ID);
    expect_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_MODE, 32'(pend_mode));
    expect_reg(ADDR_ROWS, 32'(pend_rows));
    expect_reg(ADDR_EPSILON, pend_eps);
    expect_reg(ADDR_COMMIT, 32'h1);
    expect_reg(ADDR_ACTIVE, 32'h0000_7F00);
    expect_reg(ADDR_ACTIVE_EPSILON, EPS_DEFAULT);
    expect_reg(ADDR_PRM_ADDR, 32'(prm_address));

    // the tiles take the pending set, the last with no access between COMMIT and its start
    for (int tile = 1; tile <= tile_count; tile++) begin
      write_settings(tile_mode(tile), 7'(tile_rows(tile) - 1), tile_eps(tile));
      if (tile < tile_count) begin
        expect_reg(ADDR_COMMIT, 32'h1);
      end
      tile_ready[tile] = 1'b1;
      queue_tile(tile);
      note_tile_start(tile);
      drain();
      expect_reg(ADDR_COMMIT, 32'h0, "after the tile took the pending set");
      expect_reg(ADDR_ACTIVE, active_word());
      expect_reg(ADDR_ACTIVE_EPSILON, act_eps);
      cfg_read_reg(ADDR_POSITION, value);
      if (value[31:16] !== 16'(tile)) begin
        fail($sformatf("POSITION reads %08h after %0d tiles", value, tile));
      end
      if ((value & 32'h0000_FE80) != 0) begin
        fail($sformatf("POSITION reserved bits read %08h", value));
      end
    end
  endtask

  // main

  real period_ns;
  int seed = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.1 || period_ns > 100.0) begin
      fail("no usable +period_ns given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    core_period_ps = int'(period_ns * 1000.0);
    bulk_period_ps = 4 * core_period_ps;
    set_core_period(core_period_ps);
    cfg_phase_ps = 2500;
    clear_tables();

    case (test_name)
      "workload": run_workload();
      "lengths": run_lengths();
      "gap": run_gap();
      "numerics": run_numerics();
      "mixed": run_mixed();
      "params": begin
        run_params();
        run_prm_reset_sweep();
      end
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "registers": run_registers();
      "low_bits": run_low_bits();
      "short_reset": run_short_reset();
      "zero_variance": run_zero_variance();
      default: fail("unknown +test");
    endcase
    finish_run();
  end

  initial begin
    #4ms;
    fail("watchdog: the run did not finish in 1 ms of simulated time");
  end

endmodule
