// Lane partition

module ec_lane (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [127:0] live_ref_data,
  input  logic         live_ref_valid,
  input  logic [31:0]  live_rx_data,
  input  logic         live_rx_valid,
  input  logic         live_mark,
  output logic [31:0]  res_data,
  output logic         res_valid,
  input  logic [127:0] bc_data,
  input  logic         bc_valid,
  input  logic [9:0]   bc_pos,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic [1:0]   bc_op,
  input  logic [31:0]  el_data,
  input  logic         el_valid,
  output logic [31:0]  le_data,
  output logic         le_valid,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // Leave scan open; the chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // retime the reset
  logic lane_rst_n;

  always_ff @(posedge clk_core) begin
    lane_rst_n <= rst_n;
  end

  // register the inputs
  logic [127:0] ref_data_q;
  logic         ref_valid_q;
  logic [31:0]  rx_data_q;
  logic         rx_valid_q;
  logic         mark_q;
  logic [127:0] bc_data_q;
  logic         bc_valid_q;
  logic [9:0]   bc_pos_q;
  logic         bc_first_q;
  logic         bc_last_q;
  logic [1:0]   bc_op_q;
  logic [31:0]  el_data_q;
  logic         el_valid_q;
  logic         reg_valid_q;
  logic         reg_write_q;
  logic [7:0]   reg_addr_q;
  logic [31:0]  reg_wdata_q;

  always_ff @(posedge clk_core) begin
    if (!lane_rst_n) begin
      ref_valid_q <= 1'b0;
      rx_valid_q <= 1'b0;
      mark_q <= 1'b0;
      bc_valid_q <= 1'b0;
      el_valid_q <= 1'b0;
      reg_valid_q <= 1'b0;
    end else begin
      ref_valid_q <= live_ref_valid;
      rx_valid_q <= live_rx_valid;
      mark_q <= live_mark;
      bc_valid_q <= bc_valid;
      el_valid_q <= el_valid;
      reg_valid_q <= reg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ref_data_q <= live_ref_data;
    rx_data_q <= live_rx_data;
    bc_data_q <= bc_data;
    bc_pos_q <= bc_pos;
    bc_first_q <= bc_first;
    bc_last_q <= bc_last;
    bc_op_q <= bc_op;
    el_data_q <= el_data;
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // decode the link
  logic             capture_cmd;
  logic             pass_cmd;
  logic             atom_cmd;
  logic             gram_cmd;
  logic             residual_cmd;
  logic             commit_cmd;
  logic             track_cmd;
  logic [1:0]       atom_ref;
  logic [7:0]       atom_delay;
  logic [2:0]       gram_count;
  logic [3:0][1:0]  gram_ref;
  logic [3:0][7:0]  gram_delay;
  logic [7:0]       residual_delay;
  logic             residual_first;
  logic             residual_last;
  logic             residual_chained;
  logic [2:0]       residual_count;
  logic [3:0][1:0]  residual_ref;
  logic [3:0][17:0] residual_re;
  logic [3:0][17:0] residual_im;
  logic             tap_write;
  logic [4:0]       tap_index;
  logic             tap_write_valid;
  logic [7:0]       tap_write_delay;
  logic [17:0]      tap_write_re;
  logic [17:0]      tap_write_im;

  ec_lane_link_rx u_link_rx (
    .clk            (clk_core),
    .rst_n          (lane_rst_n),
    .data           (el_data_q),
    .valid          (el_valid_q),
    .capture_cmd    (capture_cmd),
    .pass_cmd       (pass_cmd),
    .atom_cmd       (atom_cmd),
    .gram_cmd       (gram_cmd),
    .residual_cmd   (residual_cmd),
    .commit_cmd     (commit_cmd),
    .track_cmd      (track_cmd),
    .atom_ref       (atom_ref),
    .atom_delay     (atom_delay),
    .gram_count     (gram_count),
    .gram_ref       (gram_ref),
    .gram_delay     (gram_delay),
    .residual_delay (residual_delay),
    .residual_first (residual_first),
    .residual_last  (residual_last),
    .residual_chained (residual_chained),
    .residual_count (residual_count),
    .residual_ref   (residual_ref),
    .residual_re    (residual_re),
    .residual_im    (residual_im),
    .tap_write      (tap_write),
    .tap_index      (tap_index),
    .tap_valid      (tap_write_valid),
    .tap_delay      (tap_write_delay),
    .tap_re         (tap_write_re),
    .tap_im         (tap_write_im)
  );

  // hold the taps
  logic              commit;
  logic [27:0]       active_valid;
  logic [27:0][7:0]  active_delay;
  logic [27:0][17:0] active_re;
  logic [27:0][17:0] active_im;
  logic [27:0]       shadow_valid;
  logic [27:0][7:0]  shadow_delay;

  ec_lane_taps u_taps (
    .clk          (clk_core),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .write        (tap_write),
    .write_index  (tap_index),
    .write_valid  (tap_write_valid),
    .write_delay  (tap_write_delay),
    .write_re     (tap_write_re),
    .write_im     (tap_write_im),
    .commit       (commit),
    .active_valid (active_valid),
    .active_delay (active_delay),
    .active_re    (active_re),
    .active_im    (active_im),
    .shadow_valid (shadow_valid),
    .shadow_delay (shadow_delay)
  );

  // cancel the live echo
  logic         cancel_enable;
  logic         commit_done;
  logic         commit_applied;
  logic [2:0]   phase;
  logic [127:0] operand_x;
  logic [27:0]  delay0_hot;
  logic [27:0]  delay1_hot;
  logic [31:0]  error_data;

  ec_lane_canceller u_canceller (
    .clk            (clk_core),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .ref_data       (ref_data_q),
    .ref_valid      (ref_valid_q),
    .rx_data        (rx_data_q),
    .rx_valid       (rx_valid_q),
    .cancel_enable  (cancel_enable),
    .commit_request (commit_cmd),
    .tap_valid      (active_valid),
    .tap_delay      (active_delay),
    .tap_re         (active_re),
    .tap_im         (active_im),
    .shadow_valid   (shadow_valid),
    .shadow_delay   (shadow_delay),
    .commit         (commit),
    .commit_done    (commit_done),
    .commit_applied (commit_applied),
    .phase          (phase),
    .operand_x      (operand_x),
    .delay0_hot     (delay0_hot),
    .delay1_hot     (delay1_hot),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .error_data     (error_data)
  );

  // run the acquisition
  logic [3:0]  block_exponent;
  logic        capture_armed;
  logic        busy;
  logic        corr_read;
  logic [9:0]  corr_index;
  logic        corr_done;
  logic [31:0] corr_value;

  ec_lane_acq u_acq (
    .clk            (clk_core),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .bc_data        (bc_data_q),
    .bc_valid       (bc_valid_q),
    .bc_pos         (bc_pos_q),
    .bc_first       (bc_first_q),
    .bc_last        (bc_last_q),
    .bc_op          (bc_op_q),
    .rx_data        (rx_data_q),
    .rx_valid       (rx_valid_q),
    .mark           (mark_q),
    .capture_cmd    (capture_cmd),
    .pass_cmd       (pass_cmd),
    .atom_cmd       (atom_cmd),
    .gram_cmd       (gram_cmd),
    .residual_cmd   (residual_cmd),
    .track_cmd      (track_cmd),
    .atom_ref       (atom_ref),
    .atom_delay     (atom_delay),
    .gram_count     (gram_count),
    .gram_ref       (gram_ref),
    .gram_delay     (gram_delay),
    .residual_delay (residual_delay),
    .residual_first (residual_first),
    .residual_last  (residual_last),
    .residual_chained (residual_chained),
    .residual_count (residual_count),
    .residual_ref   (residual_ref),
    .residual_re    (residual_re),
    .residual_im    (residual_im),
    .commit_done    (commit_done),
    .phase          (phase),
    .operand_x      (operand_x),
    .tap_valid      (active_valid),
    .delay0_hot     (delay0_hot),
    .delay1_hot     (delay1_hot),
    .error_data     (error_data),
    .res_valid      (res_valid),
    .corr_read      (corr_read),
    .corr_index     (corr_index),
    .corr_done      (corr_done),
    .corr_value     (corr_value),
    .le_data        (le_data),
    .le_valid       (le_valid),
    .block_exponent (block_exponent),
    .capture_armed  (capture_armed),
    .busy           (busy)
  );

  // serve the registers
  ec_lane_regs u_regs (
    .clk            (clk_core),
    .rst_n          (lane_rst_n),
    .reg_valid      (reg_valid_q),
    .reg_write      (reg_write_q),
    .reg_addr       (reg_addr_q),
    .reg_wdata      (reg_wdata_q),
    .sample         (rx_valid_q),
    .commit_applied (commit_applied),
    .block_exponent (block_exponent),
    .capture_armed  (capture_armed),
    .busy           (busy),
    .tap_valid      (active_valid),
    .tap_delay      (active_delay),
    .tap_re         (active_re),
    .tap_im         (active_im),
    .corr_read      (corr_read),
    .corr_index     (corr_index),
    .corr_done      (corr_done),
    .corr_value     (corr_value),
    .cancel_enable  (cancel_enable),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

endmodule
