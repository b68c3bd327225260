module sfu_cfg_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        core_running,
  output logic        request,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] access_rdata
);

  localparam logic [31:0] UNIT_ID = 32'h5346_5531;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RELEASE
  } state_t;

  state_t state;

  // local registers
  logic        local_access;
  logic [31:0] local_rdata;

  assign local_access = cfg_addr[7:4] == 4'h0;

  always_comb begin
    case (cfg_addr[3:0])
      4'h0: local_rdata = UNIT_ID;
      4'h1: local_rdata = {31'd0, !core_running};
      default: local_rdata = '0;
    endcase
  end

  // A core access starts only after the acknowledge level of the previous
  // one has fallen. After a reset of this domain alone that level can still
  // be high, so its synchronizer is not reset.
  logic start_remote;

  assign start_remote = state == IDLE && cfg_req && !local_access && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      case (state)
        IDLE: begin
          if (cfg_req && local_access) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= cfg_write ? '0 : local_rdata;
            state <= RELEASE;
          end else if (start_remote) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= access_write ? '0 : access_rdata;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!cfg_req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the access is held one cycle before the request level rises
  always_ff @(posedge clk) begin
    if (start_remote) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= state == WAIT_ACK && !acknowledge;
    end
  end

endmodule
