// Griffin-EC top level

module griffin_ec (
  // front end
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic [127:0] fe_ref_data,
  input  logic         fe_ref_valid,
  input  logic [127:0] fe_rx_data,
  input  logic         fe_rx_valid,
  output logic [127:0] fe_res_data,
  output logic         fe_res_valid,

  // configuration
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic         core_rst_core_n;
  logic         cfg_rst_core_n;
  logic         cfg_rst_cfg_n;
  logic         core_rst_cfg_n;

  logic [127:0] port_ref_data;
  logic         port_ref_valid;
  logic         mark_next;
  logic [511:0] live_ref_data;
  logic [3:0]   live_ref_valid;
  logic [127:0] live_rx_data;
  logic [3:0]   live_rx_valid;
  logic [3:0]   live_mark;
  logic [127:0] res_data;
  logic [3:0]   res_valid;

  logic         snapshot_write;
  logic         snapshot_read;
  logic [9:0]   snapshot_position;
  logic [127:0] snapshot_data;
  logic [127:0] bc_data;
  logic         bc_valid;
  logic [9:0]   bc_pos;
  logic         bc_first;
  logic         bc_last;
  logic [1:0]   bc_op;
  logic         sequencer_busy;
  logic         snapshot_full;

  logic         seq_valid;
  logic [1:0]   seq_op;
  logic [9:0]   seq_first;
  logic [9:0]   seq_count;
  logic         seq_ready;
  logic         seq_done;

  logic [127:0] le_data;
  logic [3:0]   le_valid;
  logic [127:0] el_data;
  logic [3:0]   el_valid;

  logic [5:0]   reg_valid;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [5:0]   reg_ack;
  logic [191:0] reg_rdata;

  // synchronize the resets
  ec_top_resets u_resets (
    .clk_core        (clk_core),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst_core_n (core_rst_core_n),
    .cfg_rst_core_n  (cfg_rst_core_n),
    .cfg_rst_cfg_n   (cfg_rst_cfg_n),
    .core_rst_cfg_n  (core_rst_cfg_n)
  );

  // south strip
  ec_top_strip u_strip (
    .clk_core       (clk_core),
    .rst_n          (core_rst_core_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .fe_ref_data    (fe_ref_data),
    .fe_ref_valid   (fe_ref_valid),
    .fe_rx_data     (fe_rx_data),
    .fe_rx_valid    (fe_rx_valid),
    .fe_res_data    (fe_res_data),
    .fe_res_valid   (fe_res_valid),
    .port_ref_data  (port_ref_data),
    .port_ref_valid (port_ref_valid),
    .mark_next      (mark_next),
    .live_ref_data  (live_ref_data),
    .live_ref_valid (live_ref_valid),
    .live_rx_data   (live_rx_data),
    .live_rx_valid  (live_rx_valid),
    .live_mark      (live_mark),
    .res_data       (res_data),
    .res_valid      (res_valid)
  );

  // reference snapshot and broadcast
  ec_top_snapshot u_snapshot (
    .clk_core     (clk_core),
    .rst_n        (core_rst_core_n),
    .scan_en      (scan_en),
    .write_enable (snapshot_write),
    .write_data   (port_ref_data),
    .read_enable  (snapshot_read),
    .position     (snapshot_position),
    .read_data    (snapshot_data)
  );

  ec_top_sequencer u_sequencer (
    .clk_core       (clk_core),
    .rst_n          (core_rst_core_n),
    .scan_en        (scan_en),
    .seq_valid      (seq_valid),
    .seq_op         (seq_op),
    .seq_first      (seq_first),
    .seq_count      (seq_count),
    .seq_ready      (seq_ready),
    .seq_done       (seq_done),
    .port_ref_valid (port_ref_valid),
    .mark_next      (mark_next),
    .write_enable   (snapshot_write),
    .read_enable    (snapshot_read),
    .position       (snapshot_position),
    .read_data      (snapshot_data),
    .bc_data        (bc_data),
    .bc_valid       (bc_valid),
    .bc_pos         (bc_pos),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_op          (bc_op),
    .busy           (sequencer_busy),
    .snapshot_full  (snapshot_full)
  );

  // configuration and register bus
  ec_top_config u_config (
    .clk_core        (clk_core),
    .cfg_clk         (cfg_clk),
    .core_rst_core_n (core_rst_core_n),
    .cfg_rst_core_n  (cfg_rst_core_n),
    .cfg_rst_cfg_n   (cfg_rst_cfg_n),
    .core_rst_cfg_n  (core_rst_cfg_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  ec_top_regs u_regs (
    .clk_core       (clk_core),
    .rst_n          (core_rst_core_n),
    .cfg_rst_n      (cfg_rst_core_n),
    .reg_valid      (reg_valid[0]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[0]),
    .reg_rdata      (reg_rdata[31:0]),
    .sequencer_busy (sequencer_busy),
    .snapshot_full  (snapshot_full)
  );

  // lanes, one per chain
  ec_lane u_lane0 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .live_ref_data  (live_ref_data[127:0]),
    .live_ref_valid (live_ref_valid[0]),
    .live_rx_data   (live_rx_data[31:0]),
    .live_rx_valid  (live_rx_valid[0]),
    .live_mark      (live_mark[0]),
    .res_data       (res_data[31:0]),
    .res_valid      (res_valid[0]),
    .bc_data        (bc_data),
    .bc_valid       (bc_valid),
    .bc_pos         (bc_pos),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_op          (bc_op),
    .el_data        (el_data[31:0]),
    .el_valid       (el_valid[0]),
    .le_data        (le_data[31:0]),
    .le_valid       (le_valid[0]),
    .reg_valid      (reg_valid[1]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[1]),
    .reg_rdata      (reg_rdata[63:32])
  );

  ec_lane u_lane1 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .live_ref_data  (live_ref_data[255:128]),
    .live_ref_valid (live_ref_valid[1]),
    .live_rx_data   (live_rx_data[63:32]),
    .live_rx_valid  (live_rx_valid[1]),
    .live_mark      (live_mark[1]),
    .res_data       (res_data[63:32]),
    .res_valid      (res_valid[1]),
    .bc_data        (bc_data),
    .bc_valid       (bc_valid),
    .bc_pos         (bc_pos),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_op          (bc_op),
    .el_data        (el_data[63:32]),
    .el_valid       (el_valid[1]),
    .le_data        (le_data[63:32]),
    .le_valid       (le_valid[1]),
    .reg_valid      (reg_valid[2]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[2]),
    .reg_rdata      (reg_rdata[95:64])
  );

  ec_lane u_lane2 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .live_ref_data  (live_ref_data[383:256]),
    .live_ref_valid (live_ref_valid[2]),
    .live_rx_data   (live_rx_data[95:64]),
    .live_rx_valid  (live_rx_valid[2]),
    .live_mark      (live_mark[2]),
    .res_data       (res_data[95:64]),
    .res_valid      (res_valid[2]),
    .bc_data        (bc_data),
    .bc_valid       (bc_valid),
    .bc_pos         (bc_pos),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_op          (bc_op),
    .el_data        (el_data[95:64]),
    .el_valid       (el_valid[2]),
    .le_data        (le_data[95:64]),
    .le_valid       (le_valid[2]),
    .reg_valid      (reg_valid[3]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[3]),
    .reg_rdata      (reg_rdata[127:96])
  );

  ec_lane u_lane3 (
    .clk_core       (clk_core),
    .rst_n          (core_rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .live_ref_data  (live_ref_data[511:384]),
    .live_ref_valid (live_ref_valid[3]),
    .live_rx_data   (live_rx_data[127:96]),
    .live_rx_valid  (live_rx_valid[3]),
    .live_mark      (live_mark[3]),
    .res_data       (res_data[127:96]),
    .res_valid      (res_valid[3]),
    .bc_data        (bc_data),
    .bc_valid       (bc_valid),
    .bc_pos         (bc_pos),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_op          (bc_op),
    .el_data        (el_data[127:96]),
    .el_valid       (el_valid[3]),
    .le_data        (le_data[127:96]),
    .le_valid       (le_valid[3]),
    .reg_valid      (reg_valid[4]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[4]),
    .reg_rdata      (reg_rdata[159:128])
  );

  // estimator
  ec_estimator u_est (
    .clk_core  (clk_core),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16]),
    .le_data   (le_data),
    .le_valid  (le_valid),
    .el_data   (el_data),
    .el_valid  (el_valid),
    .seq_valid (seq_valid),
    .seq_op    (seq_op),
    .seq_first (seq_first),
    .seq_count (seq_count),
    .seq_ready (seq_ready),
    .seq_done  (seq_done),
    .reg_valid (reg_valid[5]),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[5]),
    .reg_rdata (reg_rdata[191:160])
  );

  // Tie the top's own scan outputs low, because its chains are stitched after synthesis.
  assign scan_out[23:20] = '0;

endmodule
