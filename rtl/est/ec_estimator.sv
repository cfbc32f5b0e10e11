// Griffin-EC estimator partition

module ec_estimator
  import ec_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // lane links
  input  logic [127:0] le_data,
  input  logic [3:0]   le_valid,
  output logic [127:0] el_data,
  output logic [3:0]   el_valid,

  // sequencer commands
  output logic         seq_valid,
  output logic [1:0]   seq_op,
  output logic [9:0]   seq_first,
  output logic [9:0]   seq_count,
  input  logic         seq_ready,
  input  logic         seq_done,

  // register bus
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic         reset_n;

  // pin registers
  logic [127:0] le_data_q;
  logic [3:0]   le_valid_q;
  logic         seq_ready_q;
  logic         seq_done_q;
  logic         reg_valid_q;
  logic         reg_write_q;
  logic [7:0]   reg_addr_q;
  logic [31:0]  reg_wdata_q;

  // link receivers
  logic [127:0] rx_header;
  logic [3:0]   rx_word_valid;
  logic [127:0] rx_word;
  logic [19:0]  rx_word_index;
  logic [3:0]   rx_message_done;
  logic [31:0]  tx_word;
  logic [3:0]   tx_mask;

  // settings and status
  logic         track_enable;
  logic [3:0]   chain_mask;
  logic [3:0]   track_mask;
  logic [31:0]  peak_floor;
  logic [31:0]  schur_floor;
  logic [31:0]  energy_floor;
  logic [15:0]  lambda;
  logic [4:0]   max_taps;
  logic [31:0]  init_p;
  logic [31:0]  command_peak_floor;
  logic [31:0]  command_schur_floor;
  logic [31:0]  command_init_p;
  logic         start_acquisition;
  logic         start_pass;
  logic         load_taps;
  logic         busy;
  logic         engaged;
  logic         tracking;
  logic         error_set;
  logic         skip_set;
  logic         saturate_set;
  logic [3:0]   chain_done;
  logic [19:0]  taps_found;
  logic [31:0]  acquisition_cycles;
  logic [31:0]  pass_cycles;
  logic [127:0] rls_updates;
  logic [31:0]  rls_max_interval;

  // keys
  logic [63:0]  key_valid;
  logic [127:0] key_ref;
  logic [511:0] key_delay;
  logic [15:0]  ref_full;
  logic         key_write;
  logic [5:0]   key_index;
  logic         key_write_valid;
  logic [1:0]   key_write_ref;
  logic [7:0]   key_write_delay;

  // support lists
  logic         reg_support_request;
  logic         reg_support_write;
  logic [5:0]   reg_support_index;
  logic [45:0]  reg_support_wdata;
  logic         ctl_support_request;
  logic         ctl_support_write;
  logic [5:0]   ctl_support_index;
  logic [45:0]  ctl_support_wdata;
  logic         support_enable;
  logic         support_write;
  logic [5:0]   support_index;
  logic [45:0]  support_wdata;
  logic [45:0]  support_rdata [2];
  logic [45:0]  support_word;
  logic [63:0]  slot_written;
  logic         written_strobe;
  logic [5:0]   written_index;
  logic [45:0]  register_word;

  // peak search
  logic [3:0]   corr_valid;
  logic [7:0]   corr_ref;
  logic [31:0]  corr_delay;
  logic [15:0]  corr_exponent;
  logic [3:0]   corr_last;
  logic [31:0]  sample;
  logic [31:0]  power;
  logic         peak_clear;
  logic [3:0]   peak_active;
  logic [3:0]   peak_found;
  logic [7:0]   peak_ref;
  logic [31:0]  peak_delay;
  logic         peak_idle;
  logic         regressor_word;

  // sequencer requests
  logic         seq_request;
  logic [1:0]   seq_request_op;
  logic [9:0]   seq_request_first;
  logic [9:0]   seq_request_count;

  // matrix datapath
  logic         engine_start;
  logic [1:0]   engine_op;
  logic [4:0]   engine_size;
  logic [1:0]   engine_chain;
  logic [511:0] held_words;
  logic [3:0]   result_words;
  logic [7:0]   result_word_index;
  logic [15:0]  engine_slot_valid;
  logic [31:0]  engine_slot_ref;
  logic [3:0]   engine_ref_active;
  logic [31:0]  engine_residual;
  logic         engine_busy;
  logic         engine_done;
  logic         engine_accepted;
  logic         engine_saturated;
  logic         matrix_enable;
  logic         matrix_clk;
  logic         vec_write;
  logic [3:0]   vec_index;
  logic [35:0]  vec_data;
  logic         result_read;
  logic [3:0]   result_index;
  logic [63:0]  result_value;
  logic         engine_mem_enable;
  logic         engine_mem_write;
  logic [7:0]   engine_mem_addr;
  logic [63:0]  engine_mem_wdata;
  logic [63:0]  engine_mem_rdata;
  logic         va_enable;
  logic         va_write;
  logic [7:0]   va_addr;
  logic [35:0]  va_wdata;
  logic         vb_enable;
  logic         vb_write;
  logic [7:0]   vb_addr;
  logic [35:0]  vb_wdata;
  logic         vd_enable;
  logic         vd_write;
  logic [7:0]   vd_addr;
  logic [63:0]  vd_wdata;
  logic [1:0]   va_chain;
  logic [1:0]   vb_chain;
  logic [1:0]   vd_chain;
  logic [3:0]   result_write;
  logic [31:0]  result_addr;
  logic [255:0] result_wdata;
  logic [63:0]  gram_rdata [4];

  assign scan_out = '0;

  // retime the reset
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // register the inputs at the pins
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      le_valid_q <= '0;
      seq_ready_q <= 1'b0;
      seq_done_q <= 1'b0;
      reg_valid_q <= 1'b0;
    end else begin
      le_valid_q <= le_valid;
      seq_ready_q <= seq_ready;
      seq_done_q <= seq_done;
      reg_valid_q <= reg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    le_data_q <= le_data;
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // register the outputs at the pins
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      el_valid <= '0;
      seq_valid <= 1'b0;
    end else begin
      el_valid <= tx_mask;
      seq_valid <= seq_request;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (tx_mask[lane]) begin
        el_data[32*lane +: 32] <= tx_word;
      end
    end
    if (seq_request) begin
      seq_op <= seq_request_op;
      seq_first <= seq_request_first;
      seq_count <= seq_request_count;
    end
  end

  // decode the lane links
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx
    ec_est_link_rx u_rx (
      .clk          (clk_core),
      .rst_n        (reset_n),
      .data         (le_data_q[32*lane +: 32]),
      .valid        (le_valid_q[lane]),
      .header       (rx_header[32*lane +: 32]),
      .word_valid   (rx_word_valid[lane]),
      .word         (rx_word[32*lane +: 32]),
      .word_index   (rx_word_index[5*lane +: 5]),
      .message_done (rx_message_done[lane])
    );
  end

  ec_est_regs u_regs (
    .clk                (clk_core),
    .rst_n              (reset_n),
    .reg_valid          (reg_valid_q),
    .reg_write          (reg_write_q),
    .reg_addr           (reg_addr_q),
    .reg_wdata          (reg_wdata_q),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .track_enable       (track_enable),
    .chain_mask         (chain_mask),
    .track_mask         (track_mask),
    .peak_floor         (peak_floor),
    .schur_floor        (schur_floor),
    .energy_floor       (energy_floor),
    .lambda             (lambda),
    .max_taps           (max_taps),
    .init_p             (init_p),
    .start_acquisition  (start_acquisition),
    .start_pass         (start_pass),
    .load_taps          (load_taps),
    .busy               (busy),
    .engaged            (engaged),
    .tracking           (tracking),
    .error_set          (error_set),
    .skip_set           (skip_set),
    .saturate_set       (saturate_set),
    .chain_done         (chain_done),
    .taps_found         (taps_found),
    .acquisition_cycles (acquisition_cycles),
    .pass_cycles        (pass_cycles),
    .rls_updates        (rls_updates),
    .rls_max_interval   (rls_max_interval),
    .key_valid          (key_valid),
    .key_write          (key_write),
    .key_index          (key_index),
    .key_write_valid    (key_write_valid),
    .key_write_ref      (key_write_ref),
    .key_write_delay    (key_write_delay),
    .support_request    (reg_support_request),
    .support_write      (reg_support_write),
    .support_index      (reg_support_index),
    .support_wdata      (reg_support_wdata),
    .support_rdata      (register_word)
  );

  ec_est_control u_control (
    .clk                (clk_core),
    .rst_n              (reset_n),
    .track_enable       (track_enable),
    .chain_mask         (chain_mask),
    .track_mask         (track_mask),
    .energy_floor       (energy_floor),
    .max_taps           (max_taps),
    .peak_floor         (peak_floor),
    .schur_floor        (schur_floor),
    .init_p             (init_p),
    .command_peak_floor (command_peak_floor),
    .command_schur_floor(command_schur_floor),
    .command_init_p     (command_init_p),
    .start_acquisition  (start_acquisition),
    .start_pass         (start_pass),
    .load_taps          (load_taps),
    .busy               (busy),
    .engaged            (engaged),
    .tracking           (tracking),
    .error_set          (error_set),
    .skip_set           (skip_set),
    .saturate_set       (saturate_set),
    .chain_done         (chain_done),
    .taps_found         (taps_found),
    .acquisition_cycles (acquisition_cycles),
    .pass_cycles        (pass_cycles),
    .rls_updates        (rls_updates),
    .rls_max_interval   (rls_max_interval),
    .key_valid          (key_valid),
    .key_ref            (key_ref),
    .key_delay          (key_delay),
    .ref_full           (ref_full),
    .key_write          (key_write),
    .key_index          (key_index),
    .key_write_valid    (key_write_valid),
    .key_write_ref      (key_write_ref),
    .key_write_delay    (key_write_delay),
    .rx_header          (rx_header),
    .rx_word_valid      (rx_word_valid),
    .rx_word            (rx_word),
    .rx_word_index      (rx_word_index),
    .rx_message_done    (rx_message_done),
    .tx_word            (tx_word),
    .tx_mask            (tx_mask),
    .seq_request        (seq_request),
    .seq_request_op     (seq_request_op),
    .seq_request_first  (seq_request_first),
    .seq_request_count  (seq_request_count),
    .seq_ready          (seq_ready_q),
    .seq_done           (seq_done_q),
    .peak_clear         (peak_clear),
    .peak_active        (peak_active),
    .peak_found         (peak_found),
    .peak_ref           (peak_ref),
    .peak_delay         (peak_delay),
    .peak_idle          (peak_idle),
    .regressor_word     (regressor_word),
    .sample             (sample),
    .power              (power),
    .engine_start       (engine_start),
    .engine_op          (engine_op),
    .engine_size        (engine_size),
    .engine_chain       (engine_chain),
    .engine_slot_valid  (engine_slot_valid),
    .engine_slot_ref    (engine_slot_ref),
    .engine_ref_active  (engine_ref_active),
    .engine_residual    (engine_residual),
    .engine_done        (engine_done),
    .engine_accepted    (engine_accepted),
    .engine_saturated   (engine_saturated),
    .vec_write          (vec_write),
    .vec_index          (vec_index),
    .vec_data           (vec_data),
    .result_read        (result_read),
    .result_index       (result_index),
    .result_value       (result_value),
    .held_words         (held_words),
    .result_write       (result_write),
    .result_addr        (result_addr),
    .result_wdata       (result_wdata),
    .support_request    (ctl_support_request),
    .support_write      (ctl_support_write),
    .support_index      (ctl_support_index),
    .support_wdata      (ctl_support_wdata),
    .support_rdata      (support_word[35:0]),
    .support_grant      (!reg_support_request)
  );

  // pick the correlation words out of the link streams
  for (genvar lane = 0; lane < 4; lane++) begin : g_corr
    assign corr_valid[lane] = rx_word_valid[lane] && (rx_header[32*lane+28 +: 4] == OP_CORR_WORD);
    assign corr_ref[2*lane +: 2] = rx_word_index[5*lane +: 2];
    assign corr_delay[8*lane +: 8] = rx_header[32*lane +: 8];
    assign corr_exponent[4*lane +: 4] = rx_header[32*lane+8 +: 4];
    assign corr_last[lane] = (rx_word_index[5*lane +: 5] == 5'd3);
    assign result_words[lane] = rx_word_valid[lane] && (rx_header[32*lane+28 +: 4] == OP_ATOM_RESULT || rx_header[32*lane+28 +: 4] == OP_GRAM_RESULT);
    assign result_word_index[2*lane +: 2] = rx_word_index[5*lane +: 2];
  end

  ec_est_peak u_peak (
    .clk          (clk_core),
    .rst_n        (reset_n),
    .clear        (peak_clear),
    .active       (peak_active),
    .peak_floor   (command_peak_floor),
    .corr_valid    (corr_valid),
    .corr_ref      (corr_ref),
    .corr_delay    (corr_delay),
    .corr_exponent (corr_exponent),
    .corr_last     (corr_last),
    .word          (rx_word),
    .result_valid  (result_words),
    .result_index  (result_word_index),
    .held_words    (held_words),
    .hold          (regressor_word),
    .sample        (sample),
    .power         (power),
    .key_valid    (key_valid),
    .key_ref      (key_ref),
    .key_delay    (key_delay),
    .ref_full     (ref_full),
    .found        (peak_found),
    .best_ref     (peak_ref),
    .best_delay   (peak_delay),
    .idle         (peak_idle)
  );

  // Clock the matrix datapath only while it works, and for the cycle that clears its done flag.

  ec_clock_gate u_matrix_gate (
    .clk       (clk_core),
    .enable    (matrix_enable),
    .scan_en   (scan_en),
    .gated_clk (matrix_clk)
  );

  ec_est_matrix u_matrix (
    .clk         (matrix_clk),
    .rst_n       (reset_n),
    .cmd_valid   (engine_start),
    .cmd_op      (engine_op),
    .cmd_size    (engine_size),
    .schur_floor (command_schur_floor),
    .lambda      (lambda),
    .init_p      (command_init_p),
    .slot_valid  (engine_slot_valid),
    .slot_ref    (engine_slot_ref),
    .ref_active  (engine_ref_active),
    .residual    (engine_residual),
    .busy        (engine_busy),
    .done        (engine_done),
    .accepted    (engine_accepted),
    .scalar      (),
    .saturated   (engine_saturated),
    .vec_write   (vec_write),
    .vec_index   (vec_index),
    .vec_data    (vec_data),
    .mem_enable  (engine_mem_enable),
    .mem_write   (engine_mem_write),
    .mem_addr    (engine_mem_addr),
    .mem_wdata   (engine_mem_wdata),
    .mem_rdata   (engine_mem_rdata),
    .va_enable   (va_enable),
    .va_write    (va_write),
    .va_addr     (va_addr),
    .va_wdata    (va_wdata),
    .va_rdata    (gram_rdata[va_chain][35:0]),
    .vb_enable   (vb_enable),
    .vb_write    (vb_write),
    .vb_addr     (vb_addr),
    .vb_wdata    (vb_wdata),
    .vb_rdata    (gram_rdata[vb_chain][35:0]),
    .vd_enable   (vd_enable),
    .vd_write    (vd_write),
    .vd_addr     (vd_addr),
    .vd_wdata    (vd_wdata),
    .vd_rdata    (gram_rdata[vd_chain])
  );

  // Gram macros, one per chain, lent as scratch to the chain in work
  assign va_chain = engine_chain ^ 2'd2;
  assign vb_chain = engine_chain ^ 2'd1;
  assign vd_chain = engine_chain ^ 2'd3;
  assign engine_mem_rdata = gram_rdata[engine_chain];
  assign result_value = gram_rdata[engine_chain];
  assign matrix_enable = engine_busy | engine_start | engine_done | !reset_n;

  for (genvar lane = 0; lane < 4; lane++) begin : g_gram
    logic        enable;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] wdata;

    always_comb begin
      enable = result_write[lane];
      write = 1'b1;
      addr = result_addr[8*lane +: 8];
      wdata = result_wdata[64*lane +: 64];
      if (engine_chain == 2'(lane) && engine_mem_enable) begin
        enable = 1'b1;
        write = engine_mem_write;
        addr = engine_mem_addr;
        wdata = engine_mem_wdata;
      end else if (va_chain == 2'(lane) && va_enable) begin
        enable = 1'b1;
        write = va_write;
        addr = va_addr;
        wdata = {28'd0, va_wdata};
      end else if (vb_chain == 2'(lane) && vb_enable) begin
        enable = 1'b1;
        write = vb_write;
        addr = vb_addr;
        wdata = {28'd0, vb_wdata};
      end else if (vd_chain == 2'(lane) && vd_enable) begin
        enable = 1'b1;
        write = vd_write;
        addr = vd_addr;
        wdata = vd_wdata;
      end else if (engine_chain == 2'(lane) && result_read) begin
        enable = 1'b1;
        write = 1'b0;
        addr = 8'd216 + 8'(result_index);
      end
    end

    ec_sram_256x64 u_gram (
      .clk     (clk_core),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (write),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (gram_rdata[lane]),
      .rvalid  ()
    );
  end

  // support lists, two chains a macro
  always_comb begin
    if (reg_support_request) begin
      support_enable = 1'b1;
      support_write = reg_support_write;
      support_index = reg_support_index;
      support_wdata = reg_support_wdata;
    end else begin
      support_enable = ctl_support_request;
      support_write = ctl_support_write;
      support_index = ctl_support_index;
      support_wdata = ctl_support_wdata;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_support
    ec_sram_32x46 u_support (
      .clk     (clk_core),
      .rst_n   (reset_n),
      .scan_en (scan_en),
      .enable  (support_enable && (support_index[5] == 1'(half))),
      .write   (support_write),
      .addr    (support_index[4:0]),
      .wdata   (support_wdata),
      .rdata   (support_rdata[half]),
      .rvalid  ()
    );
  end

  assign support_word = support_rdata[0] | support_rdata[1];

  // The support lists keep their contents through a core reset, so a slot reads as zero to the
  // register block until it has been written since the reset. A partial write merges into that zero.
  // The mark lands one cycle after the write, in time for the first read that can follow it.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      written_strobe <= 1'b0;
      slot_written <= '0;
    end else begin
      written_strobe <= support_enable && support_write;
      if (written_strobe) begin
        slot_written[written_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    written_index <= support_index;
  end

  assign register_word = slot_written[reg_support_index] ? support_word : '0;

endmodule
