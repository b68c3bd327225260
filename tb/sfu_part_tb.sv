module sfu_part_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LATENCY = 20;
  localparam int HOP = 4;
  localparam int TOKEN_DELAY = 28;
  localparam int HOP_SPACING = 5;
  localparam int BCAST_DELAY = 90;
  localparam int GAP = 112;
  localparam int PRM_ACK_LIMIT = 12;
  localparam int RESET_SETTLE = 2;
  localparam real SUM_TOLERANCE = 1.0e-5;
  // 2^128 widened by the tolerance, since an infinite word reads as 2^128 in the real check
  localparam real FP32_BEYOND = 3.4029e38;
  localparam logic [31:0] MAGIC = 32'h5346_5543;

  localparam int TILE_DEPTH = 64;
  localparam int BEAT_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 8192;
  localparam int WIDE_DEPTH = 16384;
  localparam int PRM_DEPTH = 4096;
  localparam int STATS_DEPTH = 512;

  // ports

  logic clk_core = 1'b0;
  logic rst_core_n;
  logic [31:0] in_data;
  logic [31:0] out_data;
  logic seq_valid;
  logic seq_row_end;
  logic seq_pass;
  logic seq_mode;
  logic [6:0] seq_row;
  logic [8:0] seq_beat;
  logic [15:0] seq_k;
  logic chain_in_valid;
  logic [63:0] chain_in_data;
  logic chain_out_valid;
  logic [63:0] chain_out_data;
  logic bcast_valid;
  logic [6:0] bcast_row;
  logic [63:0] bcast_data;
  logic prm_valid;
  logic prm_write;
  logic [9:0] prm_addr;
  logic [31:0] prm_wdata;
  logic [31:0] prm_rdata;
  logic prm_ack;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  sfu_part dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_data(in_data),
    .out_data(out_data),
    .seq_valid(seq_valid),
    .seq_row_end(seq_row_end),
    .seq_pass(seq_pass),
    .seq_mode(seq_mode),
    .seq_row(seq_row),
    .seq_beat(seq_beat),
    .seq_k(seq_k),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .bcast_valid(bcast_valid),
    .bcast_row(bcast_row),
    .bcast_data(bcast_data),
    .prm_valid(prm_valid),
    .prm_write(prm_write),
    .prm_addr(prm_addr),
    .prm_wdata(prm_wdata),
    .prm_rdata(prm_rdata),
    .prm_ack(prm_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files

  logic [159:0] tile_mem [TILE_DEPTH];
  logic [287:0] beat_mem [BEAT_DEPTH];
  logic [335:0] expect_mem [EXPECT_DEPTH];
  logic [47:0] wide_mem [WIDE_DEPTH];
  logic [159:0] prm_mem [PRM_DEPTH];
  logic [655:0] stats_mem [STATS_DEPTH];
  int tile_count;
  int prm_count;

  string test_name;
  string case_name;
  int partition = 0;
  bit clocks_ready = 1'b0;
  int core_high_ps = 0;
  int core_low_ps = 0;
  longint core_edge = 0;

  task automatic fail(input string why);
    $display("BENCH FAIL %s (test %s, case %s, partition %0d, edge %0d)", why, test_name, case_name, partition, core_edge);
    $finish;
  endtask

  function automatic int key(input logic [15:0] code);
    return code[15] ? -int'(code[14:0]) : int'(code[14:0]);
  endfunction

  function automatic logic [15:0] code_of_key(input int value);
    return value < 0 ? {1'b1, 15'(-value)} : 16'(value);
  endfunction

  function automatic real bf16_real(input logic [15:0] code);
    if (code[14:7] == 8'h00) begin
      return 0.0;
    end
    if (code[14:7] == 8'hFF) begin
      return $bitstoreal({code[15], 11'h7FF, code[6:0], 45'b0});
    end
    return $bitstoreal({code[15], 11'(code[14:7]) + 11'd896, code[6:0], 45'b0});
  endfunction

  function automatic real fp32_real(input logic [31:0] bits);
    if (bits[30:23] == 8'h00) begin
      return 0.0;
    end
    return $bitstoreal({bits[31], 11'(bits[30:23]) + 11'd896, bits[22:0], 29'b0});
  endfunction

  initial begin
    wait (clocks_ready);
    forever begin
      #(core_low_ps);
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      #(core_high_ps);
      clk_core = 1'b0;
    end
  end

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

    $readmemh({base, ".stats.hex"}, stats_mem);
    count = int'(stats_mem[0][31:0]);
    if (stats_mem[0][655:624] !== MAGIC || count + 2 > STATS_DEPTH || stats_mem[count + 1][655:624] !== MAGIC) begin
      fail({base, ".stats.hex is missing or damaged"});
    end
  endtask

  function automatic int tile_rows(input int tile);
    return int'(tile_mem[tile][38:32]) + 1;
  endfunction

  function automatic bit tile_mode(input int tile);
    return tile_mem[tile][40];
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

  function automatic int tile_section(input int tile);
    return int'(tile_mem[tile][111:104]);
  endfunction

  function automatic int tile_first_alternate(input int tile);
    return int'(tile_mem[tile][127:112]);
  endfunction

  function automatic int tile_first_stats(input int tile);
    return int'(tile_mem[tile][143:128]);
  endfunction

  // expected results of this partition's two lanes

  function automatic int lane_wide_index(input logic [335:0] expected, input int lane);
    int index = int'(expected[335:320]);
    for (int other = 0; other < lane; other++) begin
      if (expected[256 + 4 * other +: 4] == 4'hF) begin
        index++;
      end
    end
    return index;
  endfunction

  function automatic bit lane_passes(input int expect_line, input int lane, input logic [15:0] code);
    logic [335:0] expected = expect_mem[expect_line];
    logic [15:0] low = expected[16 * lane +: 16];
    logic [3:0] span = expected[256 + 4 * lane +: 4];
    if (span == 4'hF) begin
      return key(code) >= key(low) && key(code) <= key(wide_mem[lane_wide_index(expected, lane)][15:0]);
    end
    return key(code) >= key(low) && key(code) - key(low) <= int'(span);
  endfunction

  function automatic int first_bad_lane(input int expect_line, input logic [31:0] data);
    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_passes(expect_line, 2 * partition + lane, data[16 * lane +: 16])) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic string describe_lane(input int expect_line, input int lane, input logic [31:0] data);
    logic [335:0] expected = expect_mem[expect_line];
    int unit_lane = 2 * partition + lane;
    logic [15:0] high;
    if (expected[256 + 4 * unit_lane +: 4] == 4'hF) begin
      high = wide_mem[lane_wide_index(expected, unit_lane)][15:0];
    end else begin
      high = code_of_key(key(expected[16 * unit_lane +: 16]) + int'(expected[256 + 4 * unit_lane +: 4]));
    end
    return $sformatf("lane %0d gave %04h, expected %04h to %04h by key", lane, data[16 * lane +: 16], expected[16 * unit_lane +: 16], high);
  endfunction

  // stream engine

  typedef enum int {ITEM_IDLE, ITEM_BEAT} item_kind_t;

  typedef struct {
    item_kind_t kind;
    int tile;
    bit pass2;
    bit mode;
    int beat_line;
    int expect_line;
    int alternate_line;
    int stats_line;
    int row;
    int beat;
    logic [15:0] k;
    bit first_of_pass;
    bit last_of_pass;
  } item_t;

  typedef struct {
    longint sampled;
    int expect_line;
    int alternate_line;
    int tile;
    int row;
    int beat;
  } result_t;

  typedef struct {
    longint due;
    int row;
    logic [63:0] data;
  } plan_t;

  typedef struct {
    longint sampled;
    bit mode;
    logic [63:0] token;
    logic [63:0] expected;
    int row_first_line;
    int row_last_line;
    logic [15:0] k;
    int tile;
    int row;
  } hop_t;

  item_t stream[$];
  result_t pending[$];
  plan_t chain_plan[$];
  plan_t bcast_plan[$];
  hop_t hops[$];
  item_t seq_history [2];

  bit tile_started [TILE_DEPTH];
  bit pass2_started [TILE_DEPTH];
  bit tile_done [TILE_DEPTH];
  longint pass1_end [128];
  int row_first_line [128];
  int least_gap = 1 << 30;

  bit core_judge = 1'b0;
  longint core_quiet_until = 0;
  int largest_hop = 0;
  int results_checked = 0;
  int hops_checked = 0;

  longint load_done_edge = 64'h7FFF_FFFF_FFFF_FFFF;
  bit old_word_seen = 1'b0;
  bit new_word_seen = 1'b0;
  bit word_changed = 1'b0;
  int last_version_row = -1;
  int last_version_word = -1;
  int last_version = 0;

  task automatic drive_seq(input item_t item);
    if (item.kind != ITEM_BEAT) begin
      seq_valid = 1'b0;
      seq_row_end = 1'($urandom);
      seq_pass = 1'($urandom);
      seq_mode = 1'($urandom);
      seq_row = 7'($urandom);
      seq_beat = 9'($urandom);
      seq_k = 16'($urandom);
      return;
    end
    seq_valid = 1'b1;
    seq_row_end = beat_mem[item.beat_line][256];
    seq_pass = item.pass2;
    seq_mode = item.mode;
    seq_row = 7'(item.row);
    seq_beat = 9'(item.beat);
    seq_k = item.k;
  endtask

  task automatic drive_plans(input longint sampled);
    if (chain_plan.size() != 0 && chain_plan[0].due < sampled) begin
      fail("bench fell behind its chain tokens");
    end
    if (chain_plan.size() != 0 && chain_plan[0].due == sampled) begin
      chain_in_valid = 1'b1;
      chain_in_data = chain_plan[0].data;
      void'(chain_plan.pop_front());
    end else begin
      chain_in_valid = 1'b0;
      chain_in_data = {$urandom, $urandom};
    end
    if (bcast_plan.size() != 0 && bcast_plan[0].due == sampled) begin
      bcast_valid = 1'b1;
      bcast_row = 7'(bcast_plan[0].row);
      bcast_data = bcast_plan[0].data;
      void'(bcast_plan.pop_front());
    end else begin
      bcast_valid = 1'b0;
      bcast_row = 7'($urandom);
      bcast_data = {$urandom, $urandom};
    end
  endtask

  task automatic drive_item(input item_t item);
    logic [287:0] line = beat_mem[item.beat_line];
    longint sampled = core_edge + 1;
    result_t result;
    plan_t plan;
    hop_t hop;

    in_data = line[32 * partition +: 32];
    if (item.first_of_pass) begin
      if (!item.pass2) begin
        tile_started[item.tile] = 1'b1;
      end else begin
        pass2_started[item.tile] = 1'b1;
      end
    end
    if (item.last_of_pass && item.pass2) begin
      tile_done[item.tile] = 1'b1;
    end

    if (!item.pass2) begin
      if (item.beat == 0) begin
        row_first_line[item.row] = item.beat_line;
      end
      if (line[256]) begin
        pass1_end[item.row] = sampled;
        plan.due = sampled + TOKEN_DELAY + HOP_SPACING * partition;
        plan.row = item.row;
        plan.data = stats_mem[item.stats_line][80 + 64 * partition +: 64];
        chain_plan.push_back(plan);
        hop.sampled = plan.due;
        hop.mode = item.mode;
        hop.token = plan.data;
        hop.expected = stats_mem[item.stats_line][80 + 64 * (partition + 1) +: 64];
        hop.row_first_line = row_first_line[item.row];
        hop.row_last_line = item.beat_line;
        hop.k = item.k;
        hop.tile = item.tile;
        hop.row = item.row;
        hops.push_back(hop);
        plan.due = sampled + BCAST_DELAY;
        plan.data = stats_mem[item.stats_line][63:0];
        bcast_plan.push_back(plan);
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
    result.tile = item.tile;
    result.row = item.row;
    result.beat = item.beat;
    pending.push_back(result);
  endtask

  task automatic drive_next();
    item_t item;
    item.kind = ITEM_IDLE;
    if (stream.size() != 0) begin
      item = stream.pop_front();
    end
    if (item.kind == ITEM_BEAT) begin
      drive_item(item);
    end else begin
      in_data = $urandom;
    end
    drive_seq(seq_history[1]);
    seq_history[1] = seq_history[0];
    seq_history[0] = item;
    drive_plans(core_edge + 1);
  endtask

  // chain partials, in real arithmetic

  function automatic real clamp_logit(input real value);
    if (value > 32767.0) begin
      return 32767.0;
    end
    if (value < -32768.0) begin
      return -32768.0;
    end
    return value;
  endfunction

  task automatic check_hop(input hop_t hop);
    real values [$];
    int latency = int'(core_edge - hop.sampled);

    if (latency > largest_hop) begin
      largest_hop = latency;
    end
    if (latency != HOP) begin
      fail($sformatf("chain_out_valid for tile %0d row %0d came %0d edges after chain_in_valid, not %0d", hop.tile, hop.row, latency, HOP));
    end

    // exact words from the bit-accurate model, then the sums against the row in real arithmetic
    if (chain_out_data !== hop.expected) begin
      fail($sformatf("chain data of tile %0d row %0d is %016h, expected %016h", hop.tile, hop.row, chain_out_data, hop.expected));
    end
    for (int line = hop.row_first_line; line <= hop.row_last_line; line++) begin
      values.push_back(bf16_real(beat_mem[line][32 * partition +: 16]));
      values.push_back(bf16_real(beat_mem[line][32 * partition + 16 +: 16]));
    end

    if (!hop.mode) begin
      real peak = -32768.0;
      real own_sum = 0.0;
      int own_max;
      int token_max = int'($signed(hop.token[47:32]));
      int merged_max;
      real merged_sum;
      real got_sum = fp32_real(chain_out_data[31:0]);
      bit not_finite = hop.token[30:23] == 8'hFF && hop.token[22:0] != '0;

      // a -inf element adds nothing and leaves the maximum alone, and a NaN or +inf makes S a NaN
      foreach (values[index]) begin
        if (values[index] != values[index] || values[index] > 1.0e300) begin
          not_finite = 1'b1;
        end else if (values[index] >= -1.0e300 && clamp_logit(values[index]) > peak) begin
          peak = clamp_logit(values[index]);
        end
      end
      own_max = int'($ceil(peak));
      foreach (values[index]) begin
        if (values[index] >= -1.0e300 && values[index] <= 1.0e300) begin
          own_sum += 2.0 ** (clamp_logit(values[index]) - real'(own_max));
        end
      end
      merged_max = own_max > token_max ? own_max : token_max;
      merged_sum = fp32_real(hop.token[31:0]) * 2.0 ** real'(token_max - merged_max) + own_sum * 2.0 ** real'(own_max - merged_max);
      if (chain_out_data[63:48] !== 16'h0 || int'($signed(chain_out_data[47:32])) != merged_max) begin
        fail($sformatf("chain M of tile %0d row %0d is %04h, expected %0d", hop.tile, hop.row, chain_out_data[47:32], merged_max));
      end
      if (not_finite) begin
        if (chain_out_data[30:23] !== 8'hFF || chain_out_data[22:0] === '0) begin
          fail($sformatf("chain S of tile %0d row %0d is %08h, expected a NaN", hop.tile, hop.row, chain_out_data[31:0]));
        end
      end else if (got_sum < merged_sum * (1.0 - SUM_TOLERANCE) || got_sum > merged_sum * (1.0 + SUM_TOLERANCE)) begin
        fail($sformatf("chain S of tile %0d row %0d is %g, expected %g", hop.tile, hop.row, got_sum, merged_sum));
      end
    end else begin
      real shift = bf16_real(hop.k);
      real first = fp32_real(hop.token[31:0]);
      real first_scale = first < 0.0 ? -first : first;
      real second = fp32_real(hop.token[63:32]);
      real got_first = fp32_real(chain_out_data[31:0]);
      real got_second = fp32_real(chain_out_data[63:32]);
      real error;
      foreach (values[index]) begin
        first += values[index] - shift;
        first_scale += values[index] > shift ? values[index] - shift : shift - values[index];
        second += (values[index] - shift) * (values[index] - shift);
      end
      error = got_first - first;
      if (error < 0.0) begin
        error = -error;
      end

      // a sum beyond the FP32 range must be an infinity of its sign
      if (first > FP32_BEYOND || first < -FP32_BEYOND) begin
        if (chain_out_data[31:0] !== {first < 0.0, 31'h7F80_0000}) begin
          fail($sformatf("chain S1 of tile %0d row %0d is %08h, expected an infinity for %g", hop.tile, hop.row, chain_out_data[31:0], first));
        end
      end else if (error > SUM_TOLERANCE * first_scale + 1.0e-30) begin
        fail($sformatf("chain S1 of tile %0d row %0d is %g, expected %g", hop.tile, hop.row, got_first, first));
      end
      if (second > FP32_BEYOND) begin
        if (chain_out_data[63:32] !== 32'h7F80_0000) begin
          fail($sformatf("chain S2 of tile %0d row %0d is %08h, expected an infinity for %g", hop.tile, hop.row, chain_out_data[63:32], second));
        end
      end else if (got_second < second * (1.0 - SUM_TOLERANCE) || got_second > second * (1.0 + SUM_TOLERANCE)) begin
        fail($sformatf("chain S2 of tile %0d row %0d is %g, expected %g", hop.tile, hop.row, got_second, second));
      end
    end
    hops_checked++;
  endtask

  // every output in every cycle

  int prm_outstanding = 0;
  bit prm_request_write = 1'b0;
  longint prm_request_edge = 0;
  bit prm_done = 1'b0;
  logic [31:0] prm_value = '0;
  longint prm_ack_edge = 0;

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
    if (version == 1 && (new_word_seen || result.sampled > load_done_edge)) begin
      fail($sformatf("tile %0d row %0d beat %0d uses the old gamma/beta word after the new one was in place", result.tile, result.row, result.beat));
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

  task automatic check_outputs();
    result_t result;
    int bad;

    if (!core_judge || core_edge < core_quiet_until) begin
      return;
    end

    if (pending.size() != 0 && core_edge - pending[0].sampled >= LATENCY) begin
      result = pending.pop_front();
      if (core_edge - result.sampled > LATENCY) begin
        fail($sformatf("bench missed the result of tile %0d row %0d beat %0d", result.tile, result.row, result.beat));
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
    end else if (out_data !== '0) begin
      fail($sformatf("out_data is %08h with no pass-2 result due", out_data));
    end

    if (chain_out_valid === 1'b1) begin
      if (hops.size() == 0) begin
        fail("chain_out_valid high with no token in flight");
      end
      check_hop(hops.pop_front());
    end else if (chain_out_valid === 1'b0) begin
      if (hops.size() != 0 && core_edge - hops[0].sampled >= HOP) begin
        fail($sformatf("no chain token out for tile %0d row %0d", hops[0].tile, hops[0].row));
      end
    end else begin
      fail("chain_out_valid is unknown");
    end

    if (prm_ack === 1'b1) begin
      if (prm_outstanding == 0) begin
        fail("prm_ack high with no request");
      end
      prm_outstanding = 0;
      prm_done = 1'b1;
      prm_value = prm_rdata;
      prm_ack_edge = core_edge;
    end else if (prm_ack === 1'b0) begin
      if (prm_rdata !== '0) begin
        fail($sformatf("prm_rdata is %08h while prm_ack is low", prm_rdata));
      end
      if (prm_outstanding != 0 && core_edge > prm_request_edge + PRM_ACK_LIMIT) begin
        fail($sformatf("gamma/beta request not acknowledged within %0d cycles", PRM_ACK_LIMIT));
      end
    end else begin
      fail("prm_ack is unknown");
    end
  endtask

  // the request is driven here so that it is sampled at the next edge
  bit prm_start = 1'b0;
  bit prm_start_write = 1'b0;
  logic [9:0] prm_start_address = '0;
  logic [31:0] prm_start_data = '0;

  task automatic drive_prm();
    if (prm_start) begin
      prm_valid = 1'b1;
      prm_write = prm_start_write;
      prm_addr = prm_start_address;
      prm_wdata = prm_start_write ? prm_start_data : $urandom;
      prm_outstanding = 1;
      prm_request_edge = core_edge + 1;
      prm_done = 1'b0;
      prm_start = 1'b0;
    end else begin
      prm_valid = 1'b0;
      prm_write = 1'($urandom);
      prm_addr = 10'($urandom);
      prm_wdata = $urandom;
    end
  endtask

  event core_tick;

  always @(negedge clk_core) begin
    check_outputs();
    drive_next();
    drive_prm();
    ->core_tick;
  end

  task automatic prm_access(input bit write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] value);
    prm_start_write = write;
    prm_start_address = address;
    prm_start_data = data;
    prm_start = 1'b1;
    @(core_tick);
    while (!prm_done) begin
      @(core_tick);
    end
    value = prm_value;
    @(core_tick);
  endtask

  // gamma/beta image of this partition

  logic [127:0] gb_image [256];
  bit gb_known [256];
  logic [95:0] staging = '0;

  task automatic prm_store(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    prm_access(1'b1, address, data, ignored);
    if (address[1:0] == 2'd3) begin
      gb_image[address[9:2]] = {data, staging};
      gb_known[address[9:2]] = 1'b1;
    end else begin
      staging[32 * address[1:0] +: 32] = data;
    end
  endtask

  task automatic prm_check_word(input int word);
    logic [31:0] value;
    if (!gb_known[word]) begin
      fail($sformatf("no gamma/beta word %0d to check", word));
    end
    for (int slice = 0; slice < 4; slice++) begin
      prm_access(1'b0, 10'(word * 4 + slice), 32'h0, value);
      if (value !== gb_image[word][32 * slice +: 32]) begin
        fail($sformatf("gamma/beta word %0d slice %0d reads %08h, expected %08h", word, slice, value, gb_image[word][32 * slice +: 32]));
      end
    end
  endtask

  task automatic load_section(input int section, input int used_words = 0);
    for (int line = 1; line <= prm_count; line++) begin
      if (int'(prm_mem[line][143:140]) == section && int'(prm_mem[line][138:136]) == partition) begin
        int first = int'(prm_mem[line][135:128]);
        for (int word = first; word < first + int'(prm_mem[line][159:144]); word++) begin
          for (int slice = 0; slice < 4; slice++) begin
            prm_store(10'(word * 4 + slice), prm_mem[line][32 * slice +: 32]);
          end
          if (word < used_words) begin
            load_done_edge = prm_ack_edge;
            word_changed = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic check_section(input int section);
    for (int line = 1; line <= prm_count; line++) begin
      if (int'(prm_mem[line][143:140]) == section && int'(prm_mem[line][138:136]) == partition) begin
        int first = int'(prm_mem[line][135:128]);
        for (int word = first; word < first + int'(prm_mem[line][159:144]); word++) begin
          prm_check_word(word);
        end
      end
    end
  endtask

  // tiles

  task automatic queue_tile(input int tile, input int pass2_rows = -1);
    item_t item;
    int first_beat = tile_first_beat(tile);
    int first_alternate = tile_first_alternate(tile);
    logic [287:0] line;

    if (tile_mem[tile][103:96] != 8'd1 || tile_first_stats(tile) == 0) begin
      fail($sformatf("tile %0d repeats its rows or has no statistics", tile));
    end
    for (int pass = 0; pass < 2; pass++) begin
      int row = 0;
      int beat = 0;
      for (int index = 0; index < tile_beats(tile); index++) begin
        line = beat_mem[first_beat + index];
        if (pass == 1 && row == pass2_rows) begin
          return;
        end
        if (beat == 0) begin
          item.k = line[9 * 16 +: 16];
        end
        for (int idle = 0; idle < int'(pass == 1 ? line[287:276] : line[275:264]); idle++) begin
          item_t gap_item;
          gap_item.kind = ITEM_IDLE;
          stream.push_back(gap_item);
        end
        item.kind = ITEM_BEAT;
        item.tile = tile;
        item.pass2 = pass == 1;
        item.mode = tile_mode(tile);
        item.beat_line = first_beat + index;
        item.expect_line = tile_first_expect(tile) + index;
        item.alternate_line = first_alternate != 0 ? first_alternate + index : 0;
        item.stats_line = tile_first_stats(tile) + row;
        item.row = row;
        item.beat = beat;
        item.first_of_pass = index == 0;
        item.last_of_pass = index == tile_beats(tile) - 1;
        stream.push_back(item);
        beat++;
        if (line[256]) begin
          row++;
          beat = 0;
        end
      end
      if (row != tile_rows(tile)) begin
        fail($sformatf("tile %0d has %0d rows in its beats, not %0d", tile, row, tile_rows(tile)));
      end
    end
  endtask

  task automatic wait_core(input int edges);
    repeat (edges) @(core_tick);
  endtask

  task automatic drain();
    while (stream.size() != 0) begin
      @(core_tick);
    end
    while (pending.size() != 0 || hops.size() != 0 || chain_plan.size() != 0 || bcast_plan.size() != 0) begin
      @(core_tick);
    end
    wait_core(LATENCY + 4);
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

  task automatic play_tiles(input int first, input int last);
    for (int tile = first; tile <= last; tile++) begin
      if (tile_section(tile) != 0 && !tile_late_load(tile)) begin
        drain();
        load_section(tile_section(tile));
      end
      queue_tile(tile);
      if (tile_late_load(tile)) begin
        while (!pass2_started[tile]) begin
          @(core_tick);
        end
        wait_core($urandom_range(32, 0));
        load_section(tile_section(tile), (longest_row(tile) + 1) / 2);
      end
    end
  endtask

  task automatic reset_partition();
    @(core_tick);
    rst_core_n = 1'b0;
    prm_outstanding = 0;
    prm_start = 1'b0;
    stream.delete();
    pending.delete();
    hops.delete();
    chain_plan.delete();
    bcast_plan.delete();
    seq_history[0].kind = ITEM_IDLE;
    seq_history[1].kind = ITEM_IDLE;
    staging = '0;
    core_quiet_until = core_edge + RESET_SETTLE;
    wait_core(6);
    rst_core_n = 1'b1;
    wait_core(4);
  endtask

  task automatic clear_tables();
    for (int tile = 0; tile < TILE_DEPTH; tile++) begin
      tile_started[tile] = 1'b0;
      pass2_started[tile] = 1'b0;
      tile_done[tile] = 1'b0;
    end
    for (int row = 0; row < 128; row++) begin
      pass1_end[row] = 0;
      row_first_line[row] = 0;
    end
    for (int word = 0; word < 256; word++) begin
      gb_known[word] = 1'b0;
    end
  endtask

  task automatic start_partition();
    clear_tables();
    in_data = '0;
    seq_history[0].kind = ITEM_IDLE;
    seq_history[1].kind = ITEM_IDLE;
    chain_in_valid = 1'b0;
    bcast_valid = 1'b0;
    prm_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    staging = '0;
    clocks_ready = 1'b1;
    wait_core(RESET_SETTLE);
    core_judge = 1'b1;
    wait_core(4);
    rst_core_n = 1'b1;
    wait_core(4);
  endtask

  // runs

  task automatic run_stream();
    start_partition();
    play_tiles(1, tile_count);
    drain();
    check_section(1);
  endtask

  task automatic run_params();
    start_partition();
    play_tiles(1, tile_count);
    while (!pass2_started[tile_count]) begin
      @(core_tick);
    end
    for (int section = 1; section <= 2; section++) begin
      check_section(section);
    end
    drain();
    if (word_changed && !(old_word_seen && new_word_seen)) begin
      fail("the word loaded during pass 2 did not change between rows of the tile");
    end

    // staging register is cleared by reset, the SRAM is not
    prm_store(10'(200 * 4), 32'hA5A5_0001);
    prm_store(10'(200 * 4 + 1), 32'h5A5A_0002);
    reset_partition();
    prm_store(10'(200 * 4 + 2), 32'hC3C3_0003);
    prm_store(10'(200 * 4 + 3), 32'h3C3C_0004);
    prm_check_word(200);
    check_section(1);

    // requests cut by a reset get no acknowledge once the reset has acted
    for (int offset = 0; offset < 4; offset++) begin
      prm_start_write = offset[0];
      prm_start_address = 10'(5 * 4 + offset % 3);
      prm_start_data = 32'h0F0F_0000 | 32'(offset);
      prm_start = 1'b1;
      @(core_tick);
      wait_core(offset);
      reset_partition();
    end
    check_section(1);

    // a tile cut by a reset in pass 2, then a whole tile
    queue_tile(1);
    while (!pass2_started[1]) begin
      @(core_tick);
    end
    wait_core($urandom_range(40, 4));
    reset_partition();
    tile_started[1] = 1'b0;
    pass2_started[1] = 1'b0;
    tile_done[1] = 1'b0;
    prm_check_word(3);
    queue_tile(tile_count);
    drain();
  endtask

  // main

  real period_ns;
  int seed = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test given");
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      fail("no +case given");
    end
    if (!$value$plusargs("part=%d", partition) || partition < 0 || partition > 7) begin
      fail("no usable +part given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.1 || period_ns > 100.0) begin
      fail("no usable +period_ns given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    load_case(case_name);

    case (test_name)
      "stream": run_stream();
      "params": run_params();
      default: fail("unknown +test");
    endcase
    drain();
    if (least_gap < GAP) begin
      fail("statistics gap below the rule");
    end
    $display("results checked %0d, chain tokens checked %0d", results_checked, hops_checked);
    $display("FIGURE chain_hop_cycles %0d", largest_hop);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #500us;
    fail("watchdog: the run did not finish in 500 us of simulated time");
  end

endmodule
