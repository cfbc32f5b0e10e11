// Revision register read

`timescale 1ns / 1ps

module revision_tb;
  import ec_tb_pkg::*;

  localparam real CORE_HALF = 1.01725 / 2.0;
  localparam real CFG_HALF = 2.0;
  localparam logic [11:0] REVISION = 12'h005;
  localparam realtime RUN_LIMIT = 40us;

  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] cfg_in_data;
  logic cfg_in_valid;
  logic cfg_out_ready;
  wire [127:0] fe_res_data;
  wire fe_res_valid;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  wire [23:0] scan_out;

  // Hold scan_en low and the front end idle, so only the configuration port moves.
  griffin_ec dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .fe_ref_data(128'b0),
    .fe_ref_valid(1'b0),
    .fe_rx_data(128'b0),
    .fe_rx_valid(1'b0),
    .fe_res_data(fe_res_data),
    .fe_res_valid(fe_res_valid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(1'b0),
    .scan_in(24'b0),
    .scan_out(scan_out)
  );

  ec_cfg_host host (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .core_rst_n(core_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
    #(CFG_HALF / 2.0);
  endtask

  // stop a run that hangs
  initial begin
    #(RUN_LIMIT);
    $display("revision: FAILED, no result after %0t", RUN_LIMIT);
    $fatal(1, "revision: time-out");
  end

  initial begin
    logic [31:0] expected;
    logic [31:0] value;
    logic [1:0] status;
    bit passed;

    if (!$value$plusargs("expected=%h", expected)) begin
      $fatal(1, "revision: no +expected=VALUE given");
    end

    // reset both domains
    $display("revision: both resets asserted");
    cfg_cycles(8);
    core_rst_n = 1'b1;
    cfg_cycles(2);
    cfg_rst_n = 1'b1;
    $display("revision: both resets released at %0t", $realtime);
    cfg_cycles(16);

    // read REVISION once
    $display("revision: reading REVISION (%03h)", REVISION);
    host.read(REVISION, value, status);
    $display("revision: status %b at %0t", status, $realtime);
    $display("revision: REVISION reads %08h, expected %08h", value, expected);

    passed = status === RESP_OK && !$isunknown(value) && value === expected && failures == 0;
    if (passed) begin
      $display("revision: read passed");
      $display("1 passed, 0 failed");
      $finish;
    end
    $display("revision: read FAILED");
    $display("0 passed, 1 failed");
    $fatal(1, "revision: REVISION read %08h with status %b, expected %08h", value, status, expected);
  end

endmodule
