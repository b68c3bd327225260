module sfu_cfg_core (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            answer_rst_n,
  input  logic            request,
  input  logic            access_write,
  input  logic [7:0]      access_addr,
  input  logic [31:0]     access_wdata,
  output logic            acknowledge,
  output logic [31:0]     access_rdata,
  output logic            reg_write,
  input  logic [31:0]     reg_rdata,
  output logic [7:0]      prm_valid,
  output logic            prm_write,
  output logic [9:0]      prm_addr,
  output logic [31:0]     prm_wdata,
  input  logic [7:0]      prm_ack,
  input  logic [7:0][31:0] prm_rdata
);

  localparam logic [7:0] ADDR_PRM_ADDR = 8'h20;
  localparam logic [7:0] ADDR_PRM_DATA = 8'h21;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    PARAMETER,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic [12:0] prm_address;
  logic        abandoned;
  logic        prm_done;
  logic [31:0] prm_read_data;

  // The answers are registered beside each partition before they are merged, because the merge
  // spans the whole partition row and takes more than a cycle after a partition's output.
  // The answers are held clear until the partitions have followed a core reset
  // (answer_rst_n), so that an answer to an access dropped by the reset is not taken.
  logic [7:0]       prm_ack_q;
  logic [7:0][31:0] prm_rdata_q;

  always_ff @(posedge clk) begin
    if (!answer_rst_n) begin
      prm_ack_q <= '0;
    end else begin
      prm_ack_q <= prm_ack;
    end
  end

  always_ff @(posedge clk) begin
    prm_rdata_q <= prm_rdata;
  end

  // only the addressed partition answers, and the others hold zero
  always_comb begin
    prm_read_data = '0;
    for (int part = 0; part < 8; part++) begin
      prm_read_data = prm_read_data | prm_rdata_q[part];
    end
  end

  assign prm_done = |prm_ack_q;

  // An access whose request level falls before it is answered is still
  // completed, but not acknowledged, because the other side was reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      reg_write <= 1'b0;
      prm_valid <= '0;
      prm_address <= '0;
    end else begin
      reg_write <= 1'b0;
      prm_valid <= '0;
      if (state != IDLE && !request) begin
        abandoned <= 1'b1;
      end
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request && access_addr == ADDR_PRM_DATA) begin
            prm_valid <= 8'd1 << prm_address[12:10];
            state <= PARAMETER;
          end else if (request) begin
            reg_write <= access_write && access_addr != ADDR_PRM_ADDR;
            if (access_write && access_addr == ADDR_PRM_ADDR) begin
              prm_address <= access_wdata[12:0];
            end
            state <= REGISTER;
          end
        end
        REGISTER: begin
          state <= FINISH;
        end
        PARAMETER: begin
          if (prm_done) begin
            prm_address <= prm_address + 13'd1;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (abandoned || !request) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request && access_addr == ADDR_PRM_DATA) begin
      prm_write <= access_write;
      prm_addr <= prm_address[9:0];
      prm_wdata <= access_wdata;
    end
  end

  // read data is set one cycle ahead of the acknowledge level
  always_ff @(posedge clk) begin
    if (state == REGISTER) begin
      access_rdata <= access_addr == ADDR_PRM_ADDR ? {19'd0, prm_address} : reg_rdata;
    end else if (state == PARAMETER && prm_done) begin
      access_rdata <= prm_read_data;
    end
  end

endmodule
