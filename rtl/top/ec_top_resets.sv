// Reset synchronizers

module ec_top_resets (
  input  logic clk_core,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_rst_core_n,
  output logic cfg_rst_core_n,
  output logic cfg_rst_cfg_n,
  output logic core_rst_cfg_n
);

  // synchronize into the core domain
  ec_reset_sync u_core_in_core (
    .clk    (clk_core),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_core_n)
  );

  ec_reset_sync u_cfg_in_core (
    .clk    (clk_core),
    .arst_n (cfg_rst_n),
    .rst_n  (cfg_rst_core_n)
  );

  // synchronize into the configuration domain
  ec_reset_sync u_cfg_in_cfg (
    .clk    (cfg_clk),
    .arst_n (cfg_rst_n),
    .rst_n  (cfg_rst_cfg_n)
  );

  ec_reset_sync u_core_in_cfg (
    .clk    (cfg_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_rst_cfg_n)
  );

endmodule
