module sfu_cfg_port (
  input  logic             clk_cfg,
  input  logic             cfg_rst_n,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             answer_rst_n,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  output logic             reg_write,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [31:0]      reg_rdata,
  output logic [7:0]       prm_valid,
  output logic             prm_write,
  output logic [9:0]       prm_addr,
  output logic [31:0]      prm_wdata,
  input  logic [7:0]       prm_ack,
  input  logic [7:0][31:0] prm_rdata
);

  // control domain
  logic        host_request;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_acknowledge;
  logic [31:0] host_rdata;
  logic        core_running;

  sfu_cfg_host host (
    .clk          (clk_cfg),
    .rst_n        (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .core_running (core_running),
    .request      (host_request),
    .access_write (host_write),
    .access_addr  (host_addr),
    .access_wdata (host_wdata),
    .acknowledge  (host_acknowledge),
    .access_rdata (host_rdata)
  );

  // core to control crossings
  // These run through a reset of the control domain, so that they show the
  // core side as it is in the first cycle after that reset.
  logic        core_acknowledge;
  logic [31:0] core_rdata;

  sfu_sync core_state_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sfu_sync acknowledge_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (host_acknowledge)
  );

  sfu_sync #(
    .WIDTH (32)
  ) read_data_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (core_rdata),
    .q     (host_rdata)
  );

  // control to core crossings
  // The request is held low while the core is in reset, so an access waits
  // and is performed once the core is out of reset.
  logic        core_request;
  logic        core_write;

  sfu_sync request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (host_request),
    .q     (core_request)
  );

  sfu_sync #(
    .WIDTH (41)
  ) access_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({host_write, host_addr, host_wdata}),
    .q     ({core_write, reg_addr, reg_wdata})
  );

  // core domain
  sfu_cfg_core core (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .answer_rst_n (answer_rst_n),
    .request      (core_request),
    .access_write (core_write),
    .access_addr  (reg_addr),
    .access_wdata (reg_wdata),
    .acknowledge  (core_acknowledge),
    .access_rdata (core_rdata),
    .reg_write    (reg_write),
    .reg_rdata    (reg_rdata),
    .prm_valid    (prm_valid),
    .prm_write    (prm_write),
    .prm_addr     (prm_addr),
    .prm_wdata    (prm_wdata),
    .prm_ack      (prm_ack),
    .prm_rdata    (prm_rdata)
  );

endmodule
