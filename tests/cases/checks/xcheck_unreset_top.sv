// Top with an unreset valid register

module griffin_ec (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic [127:0] fe_ref_data,
  input  logic         fe_ref_valid,
  input  logic [127:0] fe_rx_data,
  input  logic         fe_rx_valid,
  output logic [127:0] fe_res_data,
  output logic         fe_res_valid,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic valid_held;

  // hold the valid without a reset
  always_ff @(posedge clk_core) begin
    valid_held <= valid_held | fe_rx_valid;
  end

  assign fe_res_valid = valid_held;
  assign fe_res_data = '0;
  assign cfg_in_ready = cfg_rst_n & core_rst_n;
  assign cfg_out_valid = 1'b0;
  assign cfg_out_data = '0;
  assign scan_out = '0;

endmodule
