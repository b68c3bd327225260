module sfu_bcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             token_valid,
  input  logic [6:0]       token_row,
  input  logic             stats_valid,
  input  logic [63:0]      stats_word,
  output logic [7:0]       bcast_valid,
  output logic [7:0][6:0]  bcast_row,
  output logic [7:0][63:0] bcast_data
);

  // row index held over the evaluation, at most two rows in flight
  logic [6:0] row_slot [2];
  logic       write_slot;
  logic       read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (token_valid) begin
        write_slot <= !write_slot;
      end
      if (stats_valid) begin
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      row_slot[write_slot] <= token_row;
    end
  end

  // spine root
  logic        root_valid;
  logic [6:0]  root_row;
  logic [63:0] root_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= stats_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stats_valid) begin
      root_row <= row_slot[read_slot];
      root_data <= stats_word;
    end
  end

  // One copy of the second stage serves partitions 0 to 4, west of the
  // root, and one serves 5 to 7. Synthesis would merge the two copies
  // without the keep attribute.
  logic        west_valid;
  logic [6:0]  west_row;
  logic [63:0] west_data;
  logic        east_valid;
  logic [6:0]  east_row;
  logic [63:0] east_data;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= root_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (root_valid) begin
      west_row <= root_row;
      west_data <= root_data;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= root_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (root_valid) begin
      east_row <= root_row;
      east_data <= root_data;
    end
  end

  assign bcast_valid = {{3{east_valid}}, {5{west_valid}}};
  assign bcast_row = {{3{east_row}}, {5{west_row}}};
  assign bcast_data = {{3{east_data}}, {5{west_data}}};

endmodule
