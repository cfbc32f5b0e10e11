// Configuration interface

module ec_top_config (
  input  logic         clk_core,
  input  logic         cfg_clk,
  input  logic         core_rst_core_n,
  input  logic         cfg_rst_core_n,
  input  logic         cfg_rst_cfg_n,
  input  logic         core_rst_cfg_n,

  // packet streams
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // register bus
  output logic [5:0]   reg_valid,
  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [5:0]   reg_ack,
  input  logic [191:0] reg_rdata
);

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [1:0]  response_status;
  logic [31:0] response_rdata;
  logic        handshake_core_rst_n;
  logic        handshake_cfg_rst_n;

  // Clear both halves of the handshake on either reset, so neither half waits on a partner that has
  // forgotten the request.
  assign handshake_core_rst_n = core_rst_core_n & cfg_rst_core_n;
  assign handshake_cfg_rst_n = cfg_rst_cfg_n & core_rst_cfg_n;

  // parse packets in the configuration domain
  ec_top_cfg_port u_port (
    .cfg_clk         (cfg_clk),
    .rst_n           (cfg_rst_cfg_n),
    .core_active     (core_rst_cfg_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge_seen),
    .response_status (response_status),
    .response_rdata  (response_rdata)
  );

  // synchronize the acknowledge
  ec_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (handshake_cfg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // run the register bus in the core domain
  ec_top_cfg_bus u_bus (
    .clk_core        (clk_core),
    .rst_n           (handshake_core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_rdata  (response_rdata),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

endmodule
