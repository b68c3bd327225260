module sfu_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_row_end,
  input  logic [15:0] in_k,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        seq_valid,
  output logic        seq_row_end,
  output logic        seq_pass,
  output logic        seq_mode,
  output logic [6:0]  seq_row,
  output logic [8:0]  seq_beat,
  output logic [15:0] seq_k,
  output logic        identity_valid,
  output logic [63:0] identity_data,
  input  logic        token_valid,
  output logic [6:0]  token_row,
  output logic        token_mode,
  output logic [13:0] token_count,
  output logic [15:0] token_k,
  output logic [31:0] epsilon,
  output logic        out_valid,
  output logic        out_row_end
);

  localparam logic [7:0] ADDR_MODE = 8'h10;
  localparam logic [7:0] ADDR_ROWS = 8'h11;
  localparam logic [7:0] ADDR_EPSILON = 8'h12;
  localparam logic [7:0] ADDR_COMMIT = 8'h13;
  localparam logic [7:0] ADDR_ACTIVE = 8'h14;
  localparam logic [7:0] ADDR_ACTIVE_EPSILON = 8'h15;
  localparam logic [7:0] ADDR_POSITION = 8'h16;

  localparam logic [6:0] ROWS_RESET = 7'd127;
  localparam logic [31:0] EPSILON_RESET = 32'h3727_C5AC;

  // beat sample at edge 0
  logic        sample_valid;
  logic        sample_row_end;
  logic [15:0] sample_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  // in_k is already registered at edge 0 by the top's stream stage, beside the in_data pins
  always_ff @(posedge clk) begin
    sample_row_end <= in_row_end;
  end

  assign sample_k = in_k;

  // position of the sampled beat
  logic        pass;
  logic [6:0]  row;
  logic [8:0]  beat;
  logic [15:0] tiles;
  logic [15:0] row_k;
  logic [15:0] beat_k;
  logic        last_row;
  logic        tile_first;
  logic        tile_start_next;
  logic        row_done;

  logic        mode_active;
  logic [6:0]  rows_active;

  assign last_row = row == rows_active;
  assign row_done = sample_valid && sample_row_end;
  assign beat_k = beat == '0 ? sample_k : row_k;

  // a beat sampled at the next edge begins a tile
  assign tile_start_next = sample_valid ? sample_row_end && pass && last_row : tile_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_first <= 1'b1;
    end else begin
      tile_first <= tile_start_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 1'b0;
      row <= '0;
      beat <= '0;
      tiles <= '0;
    end else if (sample_valid) begin
      if (sample_row_end) begin
        beat <= '0;
        if (last_row) begin
          row <= '0;
          pass <= !pass;
        end else begin
          row <= row + 7'd1;
        end
      end else begin
        beat <= beat + 9'd1;
      end
      if (tile_first) begin
        tiles <= tiles + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      row_k <= beat_k;
    end
  end

  // sequencer spine, edge 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_row_end <= 1'b0;
    end else begin
      seq_valid <= sample_valid;
      seq_row_end <= row_done;
    end
  end

  // register file
  logic        mode_pending;
  logic [6:0]  rows_pending;
  logic [31:0] epsilon_pending;
  logic        commit;
  logic [31:0] epsilon_active;
  logic        write_mode;
  logic        write_rows;
  logic        write_epsilon;
  logic        write_commit;

  assign write_mode = reg_write && reg_addr == ADDR_MODE;
  assign write_rows = reg_write && reg_addr == ADDR_ROWS;
  assign write_epsilon = reg_write && reg_addr == ADDR_EPSILON;
  assign write_commit = reg_write && reg_addr == ADDR_COMMIT && reg_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_pending <= 1'b0;
      rows_pending <= ROWS_RESET;
      epsilon_pending <= EPSILON_RESET;
    end else begin
      if (write_mode) begin
        mode_pending <= reg_wdata[0];
      end
      if (write_rows) begin
        rows_pending <= reg_wdata[6:0];
      end
      if (write_epsilon) begin
        epsilon_pending <= reg_wdata;
      end
    end
  end

  // The copy is made at edge 1 of a tile's first beat, from the sample register,
  // so the pin has a whole cycle to the sequencer. That beat's own mode comes
  // from the pending set through the spine mux.
  logic take_pending;

  assign take_pending = sample_valid && tile_first && commit;

  // rest of the spine, edge 1
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      seq_pass <= pass;
      seq_mode <= take_pending ? mode_pending : mode_active;
      seq_row <= row;
      seq_beat <= beat;
      seq_k <= beat_k;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_active <= 1'b0;
      rows_active <= ROWS_RESET;
      epsilon_active <= EPSILON_RESET;
    end else if (take_pending) begin
      mode_active <= mode_pending;
      rows_active <= rows_pending;
      epsilon_active <= epsilon_pending;
    end
  end

  // a commit written at the copy edge is kept for the next tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else if (write_commit) begin
      commit <= 1'b1;
    end else if (take_pending) begin
      commit <= 1'b0;
    end
  end

  assign epsilon = epsilon_active;

  always_ff @(posedge clk) begin
    case (reg_addr)
      ADDR_MODE: reg_rdata <= {31'd0, mode_pending};
      ADDR_ROWS: reg_rdata <= {25'd0, rows_pending};
      ADDR_EPSILON: reg_rdata <= epsilon_pending;
      ADDR_COMMIT: reg_rdata <= {31'd0, commit};
      ADDR_ACTIVE: reg_rdata <= {17'd0, rows_active, 7'd0, mode_active};
      ADDR_ACTIVE_EPSILON: reg_rdata <= epsilon_active;
      ADDR_POSITION: reg_rdata <= {tiles, 7'd0, pass, 1'b0, row};
      default: reg_rdata <= '0;
    endcase
  end

  // pass-1 rows waiting for their chain total
  logic [33:0] row_queue [8];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        row_push;
  logic [9:0]  token_beats;

  assign row_push = row_done && !pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (row_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (token_valid) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_queue[queue_write] <= {row, mode_active, {1'b0, beat} + 10'd1, beat_k};
    end
  end

  assign {token_row, token_mode, token_beats, token_k} = row_queue[queue_read];
  assign token_count = {token_beats, 4'd0};

  // identity token for partition 0, 28 edges after the row end was sampled: the
  // partitions sample each beat one edge late, behind the top's stream stage
  logic [25:0] row_end_delay;
  logic        identity_softmax;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_end_delay <= '0;
    end else begin
      row_end_delay <= {row_end_delay[24:0], seq_row_end && !seq_pass};
    end
  end

  // The active mode is still the row's mode here. The next tile can only
  // start after pass 2 of the row, which the statistics gap puts at least
  // 112 cycles after the row's last pass-1 beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      identity_valid <= 1'b0;
      identity_softmax <= 1'b0;
    end else begin
      identity_valid <= row_end_delay[25];
      identity_softmax <= row_end_delay[25] && !mode_active;
    end
  end

  assign identity_data = {16'd0, identity_softmax, 47'd0};

  // Results leave on edge n+21. The delay line is reset two edges late, on
  // the same edge as the partitions' registered reset, and the output
  // register is left to drain one edge later, as the lanes' out_data does.
  logic [1:0]  result_reset_delay;
  logic        result_rst_n;
  logic [18:0] result_valid_delay;
  logic [18:0] result_end_delay;

  always_ff @(posedge clk) begin
    result_reset_delay <= {result_reset_delay[0], rst_n};
  end

  assign result_rst_n = result_reset_delay[1];

  always_ff @(posedge clk) begin
    if (!result_rst_n) begin
      result_valid_delay <= '0;
      result_end_delay <= '0;
    end else begin
      result_valid_delay <= {result_valid_delay[17:0], seq_valid && seq_pass};
      result_end_delay <= {result_end_delay[17:0], seq_row_end && seq_pass};
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= result_valid_delay[18];
    out_row_end <= result_end_delay[18];
  end

endmodule
