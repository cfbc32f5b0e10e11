// Pursuit and tracking controller

module ec_est_control
  import ec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // settings and commands
  input  logic         track_enable,
  input  logic [3:0]   chain_mask,
  input  logic [3:0]   track_mask,
  input  logic [31:0]  energy_floor,
  input  logic [4:0]   max_taps,
  input  logic [31:0]  peak_floor,
  input  logic [31:0]  schur_floor,
  input  logic [31:0]  init_p,
  output logic [31:0]  command_peak_floor,
  output logic [31:0]  command_schur_floor,
  output logic [31:0]  command_init_p,
  input  logic         start_acquisition,
  input  logic         start_pass,
  input  logic         load_taps,

  // status
  output logic         busy,
  output logic         engaged,
  output logic         tracking,
  output logic         error_set,
  output logic         skip_set,
  output logic         saturate_set,
  output logic [3:0]   chain_done,
  output logic [19:0]  taps_found,
  output logic [31:0]  acquisition_cycles,
  output logic [31:0]  pass_cycles,
  output logic [127:0] rls_updates,
  output logic [31:0]  rls_max_interval,

  // support keys
  output logic [63:0]  key_valid,
  output logic [127:0] key_ref,
  output logic [511:0] key_delay,
  output logic [15:0]  ref_full,
  input  logic         key_write,
  input  logic [5:0]   key_index,
  input  logic         key_write_valid,
  input  logic [1:0]   key_write_ref,
  input  logic [7:0]   key_write_delay,

  // lane links
  input  logic [127:0] rx_header,
  input  logic [3:0]   rx_word_valid,
  input  logic [127:0] rx_word,
  input  logic [19:0]  rx_word_index,
  input  logic [3:0]   rx_message_done,
  output logic [31:0]  tx_word,
  output logic [3:0]   tx_mask,

  // sequencer
  output logic         seq_request,
  output logic [1:0]   seq_request_op,
  output logic [9:0]   seq_request_first,
  output logic [9:0]   seq_request_count,
  input  logic         seq_ready,
  input  logic         seq_done,

  // peak search
  output logic         peak_clear,
  output logic [3:0]   peak_active,
  input  logic [3:0]   peak_found,
  input  logic [7:0]   peak_ref,
  input  logic [31:0]  peak_delay,
  input  logic         peak_idle,
  output logic         regressor_word,
  output logic [31:0]  sample,
  input  logic [31:0]  power,

  // matrix datapath
  output logic         engine_start,
  output logic [1:0]   engine_op,
  output logic [4:0]   engine_size,
  output logic [1:0]   engine_chain,
  output logic [15:0]  engine_slot_valid,
  output logic [31:0]  engine_slot_ref,
  output logic [3:0]   engine_ref_active,
  output logic [31:0]  engine_residual,
  input  logic         engine_done,
  input  logic         engine_accepted,
  input  logic         engine_saturated,
  output logic         vec_write,
  output logic [3:0]   vec_index,
  output logic [35:0]  vec_data,
  output logic         result_read,
  output logic [3:0]   result_index,
  input  logic [63:0]  result_value,

  // result words into the Gram macros
  input  logic [511:0] held_words,
  output logic [3:0]   result_write,
  output logic [31:0]  result_addr,
  output logic [255:0] result_wdata,

  // support lists
  output logic         support_request,
  output logic         support_write,
  output logic [5:0]   support_index,
  output logic [45:0]  support_wdata,
  input  logic [35:0]  support_rdata,
  input  logic         support_grant
);

  localparam logic [1:0] CMD_BORDER = 2'd0;
  localparam logic [1:0] CMD_RLS = 2'd1;
  localparam logic [1:0] CMD_INIT = 2'd2;
  localparam int GROUP = (NUM_CORRELATORS < 4) ? NUM_CORRELATORS : 4;

  typedef enum logic [5:0] {
    S_IDLE,
    S_ACQ_START,
    S_ACQ_CLEAR,
    S_CAPTURE_SEND,
    S_GAP,
    S_SEQ_REQUEST,
    S_WAIT,
    S_ITERATION,
    S_PASS_SEND,
    S_PEAK,
    S_ATOM_SEND,
    S_GRAM_START,
    S_GRAM_SEND,
    S_GRAM_NEXT,
    S_BORDER_NEXT,
    S_BORDER_WAIT,
    S_TAP_WRITE,
    S_RESIDUAL_START,
    S_RESIDUAL_NEXT,
    S_RESIDUAL_SCAN,
    S_RESIDUAL_MORE,
    S_RESIDUAL_READ,
    S_RESIDUAL_SEND,
    S_RESIDUAL_FINISH,
    S_WRITEBACK_NEXT,
    S_WRITEBACK_SLOT,
    S_WRITEBACK_HEADER,
    S_WRITEBACK_REAL,
    S_WRITEBACK_IMAG,
    S_WRITEBACK_FILL,
    S_WRITEBACK_COMMIT,
    S_WRITEBACK_DONE,
    S_LOAD_CHECK,
    S_LOAD_INIT,
    S_LOAD_INIT_WAIT,
    S_STEP,
    S_TRACK_PICK,
    S_TRACK_ORDER,
    S_TRACK_PLACE,
    S_TRACK_SEND,
    S_TRACK_RECEIVE,
    S_TRACK_RLS,
    S_TRACK_RLS_WAIT,
    S_TRACK_READ,
    S_TRACK_UPDATE,
    S_TRACK_DONE
  } state_t;

  state_t      state;
  state_t      after_wait;
  state_t      after_writeback;
  state_t      step_next;
  state_t      resume_state;

  // chain state
  logic        key_valid_q [64];
  logic [1:0]  key_ref_q [64];
  logic [7:0]  key_delay_q [64];
  logic [2:0]  ref_count [4][4];
  logic [3:0]  active;
  logic [1:0]  new_ref [4];
  logic [7:0]  new_delay [4];
  logic [4:0]  taps_now;
  logic [3:0]  pursuit_done;
  logic [3:0]  pursuit_mask;
  logic [3:0]  command_mask;
  logic [4:0]  command_max_taps;
  logic        pass_only;
  logic        in_command;

  // cursors
  logic [1:0]  chain;
  logic [1:0]  view_chain;
  logic [3:0]  chain_set;
  logic [4:0]  slot;
  logic [4:0]  word_count;
  logic [3:0]  gap;
  logic [4:0]  group;

  // wait bookkeeping
  logic [3:0]  wait_mask;
  logic [3:0]  got;
  logic [3:0]  got_opcode;
  logic        seq_seen;
  logic [1:0]  seq_op_held;
  logic [7:0]  window_low;
  logic [7:0]  window_high;

  // residual groups
  logic [3:0]  residual_chains;
  logic [3:0]  residual_first;
  logic        residual_started [4];
  logic [7:0]  residual_delay [4];
  logic [3:0]  residual_left [4];
  logic [3:0]  scan_mask;
  logic [7:0]  scan_delay;
  logic        scan_found;
  logic [1:0]  later_count;
  logic        partner_found;
  logic        partner_multi;
  logic [7:0]  partner_delay;
  logic [3:0]  partner_slot;
  logic [1:0]  partner_ref;
  logic        partner_ok;
  logic        send_partner;
  logic        partner_entry;
  logic [3:0]  scan_slot [4];
  logic [3:0]  send_mask;
  logic        send_last;
  logic [3:0]  chunk;
  logic [35:0] tap_buffer;
  logic [1:0]  send_ref;
  logic [1:0]  next_ref;
  logic        pending_acquisition;
  logic        pending_pass;
  logic        pending_load;

  // write-back
  logic [2:0]  rank [4];
  logic [1:0]  fill_ref;
  logic [35:0] tap_value;

  // tracking
  logic [1:0]  track_chain;
  logic        updating;
  logic        track_regressor;
  logic        track_committed;
  logic [3:0]  has_taps;
  logic [3:0]  track_set;
  logic [3:0]  served;
  logic [3:0]  due;
  logic [1:0]  pick;
  logic [3:0]  order [16];
  logic [4:0]  track_size;
  logic [35:0] energy_sum;
  logic [1:0]  energy_sum_ref;
  logic [3:0]  energy_above;
  logic [1:0]  energy_ref [4];
  logic [3:0]  energy_valid;
  logic [31:0] residual;
  logic [3:0]  ref_active;
  logic [4:0]  position;
  logic [31:0] now;
  logic [31:0] stamp [4];
  logic [3:0]  stamped;
  logic [31:0] interval;
  logic        interval_live;
  logic        track_enable_q;
  logic [31:0] rls_count [4];
  logic        count_acquisition;
  logic        count_pass;
  logic        load_error;
  logic [3:0]  check_count [4];
  logic [3:0]  ref_total [4];
  logic        duplicate;
  logic        held_valid;
  logic [1:0]  held_ref;
  logic [7:0]  held_delay;
  logic [3:0]  held_slot;
  logic        chain_valid [16];
  logic [1:0]  chain_ref [16];
  logic [7:0]  chain_delay [16];
  logic        cur_valid;
  logic [17:0] updated_real;
  logic [17:0] updated_imag;
  logic [1:0]  cur_ref;
  logic [7:0]  cur_delay;

  // flatten the keys
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      key_valid[index] = key_valid_q[index];
      key_ref[2*index +: 2] = key_ref_q[index];
      key_delay[8*index +: 8] = key_delay_q[index];
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int ref_index = 0; ref_index < 4; ref_index++) begin
        ref_full[4*lane + ref_index] = (ref_count[lane][ref_index] >= 3'(MAX_TAPS_PER_REF));
      end
    end
  end

  // count taps of each chain
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      taps_found[5*lane +: 5] = '0;
      for (int index = 0; index < 16; index++) begin
        taps_found[5*lane +: 5] = taps_found[5*lane +: 5] + 5'(key_valid_q[16*lane + index]);
      end
    end
  end

  // Track the chains of either mask that hold taps, except those of the command in progress.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      has_taps[lane] = 1'b0;
      for (int index = 0; index < 16; index++) begin
        has_taps[lane] = has_taps[lane] | key_valid_q[16*lane + index];
      end
      track_set[lane] = track_enable && (chain_mask[lane] || track_mask[lane]) && has_taps[lane] && !(in_command && command_mask[lane]);
    end
    due = track_set & ~served;
  end

  // pick the next tracked chain after the last one, in turn
  always_comb begin
    pick = track_chain;
    for (int step = 3; step >= 1; step--) begin
      if (track_set[2'(track_chain + 2'(step))]) begin
        pick = track_chain + 2'(step);
      end
    end
  end

  // Select the keys of the chain in work through a copy of the chain register, which keeps that wide
  // selection off the register that steers the rest of the controller.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      chain_valid[index] = key_valid_q[16*view_chain + index];
      chain_ref[index] = key_ref_q[16*view_chain + index];
      chain_delay[index] = key_delay_q[16*view_chain + index];
    end
    cur_valid = chain_valid[slot[3:0]];
    cur_ref = chain_ref[slot[3:0]];
    cur_delay = chain_delay[slot[3:0]];
  end

  function automatic logic [17:0] sat18(input logic signed [32:0] value);
    return (value > 33'sd131071) ? 18'h1ffff : (value < -33'sd131072) ? 18'h20000 : value[17:0];
  endfunction

  function automatic logic [1:0] first_chain(input logic [3:0] mask);
    logic [1:0] result;
    result = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (mask[lane]) begin
        result = 2'(lane);
      end
    end
    return result;
  endfunction

  // take the lowest refs of a group that one sweep can carry
  always_comb begin
    chunk = '0;
    begin
      int taken;
      taken = 0;
      for (int ref_index = 0; ref_index < 4; ref_index++) begin
        if (residual_left[chain][ref_index] && taken < GROUP) begin
          chunk[ref_index] = 1'b1;
          taken = taken + 1;
        end
      end
    end
  end

  // Chain the next group when it is one tap and the lower group ends here with a correlator spare.
  always_comb begin
    int taken;
    taken = 0;
    for (int ref_index = 0; ref_index < 4; ref_index++) begin
      taken = taken + int'(send_mask[ref_index]);
    end
    partner_ok = partner_found & ~partner_multi & ((residual_left[chain] & ~send_mask) == '0) & (taken < GROUP);
  end

  // find the lane position of a slot from the taps of lower references and earlier slots
  always_comb begin
    position = 5'(check_count[held_ref]);
    for (int ref_index = 0; ref_index < 4; ref_index++) begin
      if (2'(ref_index) < held_ref) begin
        position = position + 5'(ref_total[ref_index]);
      end
    end
  end

  // check the slot read last cycle for a duplicate
  always_comb begin
    duplicate = 1'b0;
    for (int index = 0; index < 16; index++) begin
      if (4'(index) != held_slot && chain_valid[index] && held_valid && chain_ref[index] == held_ref && chain_delay[index] == held_delay) begin
        duplicate = 1'b1;
      end
    end
  end

  // Square regressor samples in the peak search, which holds its candidate walk while they arrive.
  assign sample = rx_word[32*track_chain +: 32];
  assign regressor_word = (state == S_TRACK_RECEIVE) && rx_word_valid[track_chain] && (rx_header[32*track_chain+28 +: 4] == OP_REGRESSOR);

  assign tap_value = support_rdata[35:0];
  assign next_ref = first_ref(send_mask & ~((4'd2 << send_ref) - 4'd1));
  assign peak_active = active;
  assign engine_chain = chain;

  assign engine_residual = residual;
  assign engine_ref_active = ref_active;
  assign chain_done = pursuit_done;
  assign rls_updates = {rls_count[3], rls_count[2], rls_count[1], rls_count[0]};

  always_comb begin
    engine_slot_valid = '0;
    engine_slot_ref = '0;
    for (int index = 0; index < 16; index++) begin
      engine_slot_valid[index] = chain_valid[index];
      engine_slot_ref[2*index +: 2] = chain_ref[index];
    end
  end

  // drive the links
  always_comb begin
    tx_word = '0;
    tx_mask = '0;
    case (state)
      S_CAPTURE_SEND: begin
        tx_word = {OP_CAPTURE_ARM, 28'd0};
        tx_mask = command_mask;
      end
      S_PASS_SEND: begin
        tx_word = {OP_PASS, 28'd0};
        tx_mask = active;
      end
      S_ATOM_SEND: begin
        tx_word = {OP_ATOM, 18'd0, new_ref[chain], new_delay[chain]};
        tx_mask = 4'(1 << chain);
      end
      S_GRAM_SEND: begin
        if (word_count == 5'd0) begin
          tx_word = {OP_GRAM, 24'd0, 4'((taps_now - 5'(GROUP * group) > 5'(GROUP)) ? 5'(GROUP) : taps_now - 5'(GROUP * group))};
        end else begin
          tx_word = {22'd0, cur_ref, cur_delay};
        end
        tx_mask = 4'(1 << chain);
      end
      S_RESIDUAL_SEND: begin
        if (word_count == 5'd0) begin
          tx_word = {OP_RESIDUAL, send_partner ? {partner_ref, partner_delay} : 10'd0, send_mask, send_last, residual_first[chain], send_partner, 3'd0, residual_delay[chain]};
        end else if (word_count[0]) begin
          tx_word = 32'(signed'(result_value[17:0]));
        end else begin
          tx_word = 32'(signed'(tap_buffer[35:18]));
        end
        tx_mask = 4'(1 << chain);
      end
      S_WRITEBACK_HEADER: begin
        tx_word = {OP_TAP_WRITE, 6'd0, cur_delay, 1'b1, rank[cur_ref], cur_ref, 8'd0};
        tx_mask = 4'(1 << chain);
      end
      S_WRITEBACK_REAL: begin
        tx_word = 32'(signed'(tap_buffer[17:0]));
        tx_mask = 4'(1 << chain);
      end
      S_WRITEBACK_IMAG: begin
        tx_word = 32'(signed'(tap_buffer[35:18]));
        tx_mask = 4'(1 << chain);
      end
      S_WRITEBACK_FILL: begin
        if (word_count == 5'd0) begin
          tx_word = {OP_TAP_WRITE, 6'd0, 8'd0, 1'b0, rank[fill_ref], fill_ref, 8'd0};
        end
        if (rank[fill_ref] < 3'(MAX_TAPS_PER_REF)) begin
          tx_mask = 4'(1 << chain);
        end
      end
      S_WRITEBACK_COMMIT: begin
        tx_word = {OP_TAP_COMMIT, 28'd0};
        tx_mask = 4'(1 << chain);
      end
      S_TRACK_SEND: begin
        tx_word = {OP_TRACK_CAPTURE, 28'd0};
        tx_mask = 4'(1 << track_chain);
      end
      default: begin
      end
    endcase
  end

  // Write lane results into the Gram macros, pairing each word with the one before it, which the peak
  // search holds while no pass runs. The atom energy goes to word 232, where bordering reads it.
  always_comb begin
    result_write = '0;
    result_addr = '0;
    result_wdata = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (rx_word_valid[lane] && active[lane]) begin
        if (rx_header[32*lane+28 +: 4] == OP_ATOM_RESULT && rx_word_index[5*lane +: 5] == 5'd1) begin
          result_write[lane] = 1'b1;
          result_addr[8*lane +: 8] = 8'd232;
          result_wdata[64*lane +: 64] = {32'd0, held_words[128*lane +: 32]};
        end
        if (rx_header[32*lane+28 +: 4] == OP_ATOM_RESULT && rx_word_index[5*lane +: 5] == 5'd2) begin
          result_write[lane] = 1'b1;
          result_addr[8*lane +: 8] = 8'd136 + 8'(taps_now);
          result_wdata[64*lane +: 64] = {rx_word[32*lane +: 32], held_words[128*lane + 32 +: 32]};
        end
        if (rx_header[32*lane+28 +: 4] == OP_GRAM_RESULT && rx_word_index[5*lane]) begin
          result_write[lane] = 1'b1;
          result_addr[8*lane +: 8] = 8'd152 + 8'(GROUP * group) + 8'(rx_word_index[5*lane+1 +: 4]);
          result_wdata[64*lane +: 64] = {rx_word[32*lane +: 32], held_words[128*lane + 64*rx_word_index[5*lane+1] +: 32]};
        end
      end
    end
  end

  // capture lane results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      got <= '0;
      seq_seen <= 1'b0;
      track_regressor <= 1'b0;
      track_committed <= 1'b0;
      energy_valid <= '0;
      residual <= '0;
      energy_sum <= '0;
      energy_sum_ref <= '0;
      energy_above <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        energy_ref[stage] <= '0;
      end
    end else begin
      if (seq_done) begin
        seq_seen <= 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_message_done[lane] && rx_header[32*lane+28 +: 4] == got_opcode) begin
          got[lane] <= 1'b1;
        end
      end

      // Note the tracked lane's replies apart, so that an update between the steps of a command leaves
      // the command's own replies alone.
      if (state == S_TRACK_SEND) begin
        track_regressor <= 1'b0;
        track_committed <= 1'b0;
      end else if (rx_message_done[track_chain] && updating) begin
        if (rx_header[32*track_chain+28 +: 4] == OP_REGRESSOR) begin
          track_regressor <= 1'b1;
        end
        if (rx_header[32*track_chain+28 +: 4] == OP_DONE) begin
          track_committed <= 1'b1;
        end
      end

      // collect regressor words
      energy_valid <= {energy_valid[2:0], 1'b0};
      if (rx_word_valid[track_chain] && state == S_TRACK_RECEIVE && rx_header[32*track_chain+28 +: 4] == OP_REGRESSOR) begin
        if (rx_word_index[5*track_chain +: 5] == 5'd0) begin
          residual <= rx_word[32*track_chain +: 32];
        end else begin
          energy_valid[0] <= 1'b1;
          energy_ref[0] <= chain_ref[order[4'(rx_word_index[5*track_chain +: 5] - 5'd1)]];
        end
      end
      for (int stage = 1; stage < 4; stage++) begin
        energy_ref[stage] <= energy_ref[stage-1];
      end
      // The lane sends the regressor reference by reference, so one sum serves every reference in turn.
      if (state == S_TRACK_ORDER) begin
        energy_sum <= '0;
        energy_sum_ref <= '0;
        energy_above <= {4{energy_floor == 32'd0}};
      end else if (energy_valid[3]) begin
        if (energy_ref[3] == energy_sum_ref) begin
          energy_sum <= energy_sum + 36'(power);
        end else begin
          energy_above[energy_sum_ref] <= (energy_sum >= 36'(energy_floor));
          energy_sum <= 36'(power);
          energy_sum_ref <= energy_ref[3];
        end
      end
      // Clear the collected replies when a new round of messages starts, because no reply can arrive before its command.
      if ((state == S_GAP && gap == 4'd8) || (state == S_WRITEBACK_NEXT && !updating)) begin
        got <= '0;
        seq_seen <= 1'b0;
      end
    end
  end

  // load regressor samples into the datapath
  always_comb begin
    vec_write = 1'b0;
    vec_index = slot[3:0];
    vec_data = '0;
    if (state == S_TRACK_ORDER) begin
      vec_write = 1'b1;
    end else if (state == S_TRACK_RECEIVE && rx_word_valid[track_chain] && rx_header[32*track_chain+28 +: 4] == OP_REGRESSOR && rx_word_index[5*track_chain +: 5] != 5'd0) begin
      vec_write = 1'b1;
      vec_index = order[4'(rx_word_index[5*track_chain +: 5] - 5'd1)];
      vec_data = {18'(-$signed(rx_word[32*track_chain + 16 +: 16])), 18'($signed(rx_word[32*track_chain +: 16]))};
    end
  end

  // add the RLS step to a stored tap
  assign updated_real = sat18(33'(signed'(tap_value[17:0])) + 33'(signed'(result_value[31:0])));
  assign updated_imag = sat18(33'(signed'(tap_value[35:18])) + 33'(signed'(result_value[63:32])));

  // drive the controller's support port
  always_comb begin
    support_request = 1'b0;
    support_write = 1'b0;
    support_index = {chain, slot[3:0]};
    support_wdata = {cur_delay, cur_ref, result_value[49:32], result_value[17:0]};
    case (state)
      S_TAP_WRITE: begin
        support_request = 1'b1;
        support_write = 1'b1;
      end
      S_ACQ_CLEAR: begin
        support_request = (chain_set != '0);
        support_write = 1'b1;
        support_wdata = '0;
      end
      S_WRITEBACK_SLOT: begin
        support_request = cur_valid;
      end
      S_TRACK_READ: begin
        support_request = cur_valid;
      end
      S_TRACK_UPDATE: begin
        support_request = 1'b1;
        support_write = 1'b1;
        support_index = {chain, slot[3:0]};
        support_wdata = {cur_delay, cur_ref, updated_imag, updated_real};
      end
      default: begin
      end
    endcase
  end

  // Read each result word of the datapath one cycle ahead of its use, and again while the support port waits.
  always_comb begin
    result_read = 1'b0;
    result_index = slot[3:0];
    case (state)
      S_BORDER_WAIT: begin
        result_read = engine_done && engine_accepted;
        result_index = '0;
      end
      S_TAP_WRITE: begin
        result_read = 1'b1;
        result_index = support_grant ? slot[3:0] + 4'd1 : slot[3:0];
      end
      S_TRACK_READ: begin
        result_read = 1'b1;
      end
      S_RESIDUAL_SEND: begin
        result_read = (word_count == 5'd0) || !word_count[0];
        if (word_count == 5'd0) begin
          result_index = partner_entry ? partner_slot : scan_slot[send_ref];
        end else begin
          result_index = partner_entry ? scan_slot[send_ref] : scan_slot[next_ref];
        end
      end
      default: begin
      end
    endcase
  end
  assign seq_request = (state == S_SEQ_REQUEST) && seq_ready;
  assign seq_request_op = seq_op_held;
  assign seq_request_first = (seq_op_held == SEQ_SWEEP) ? 10'd255 - 10'(window_high) : 10'd0;
  assign seq_request_count = (seq_op_held == SEQ_SWEEP) ? 10'd512 + 10'(window_high) - 10'(window_low) : 10'd0;
  assign busy = (in_command && (state != S_IDLE)) || pending_acquisition || pending_pass || pending_load;
  assign engaged = (state != S_IDLE);
  assign peak_clear = (state == S_PASS_SEND);

  // sequence pursuit and tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      after_wait <= S_IDLE;
      after_writeback <= S_IDLE;
      step_next <= S_IDLE;
      resume_state <= S_IDLE;
      for (int index = 0; index < 64; index++) begin
        key_valid_q[index] <= 1'b0;
        key_ref_q[index] <= '0;
        key_delay_q[index] <= '0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int ref_index = 0; ref_index < 4; ref_index++) begin
          ref_count[lane][ref_index] <= '0;
        end
        new_ref[lane] <= '0;
        new_delay[lane] <= '0;
        residual_started[lane] <= 1'b0;
        residual_delay[lane] <= '0;
        residual_left[lane] <= '0;
        scan_slot[lane] <= '0;
        rank[lane] <= '0;
        stamp[lane] <= '0;
        rls_count[lane] <= '0;
        check_count[lane] <= '0;
        ref_total[lane] <= '0;
      end
      for (int index = 0; index < 16; index++) begin
        order[index] <= '0;
      end
      held_valid <= 1'b0;
      held_ref <= '0;
      held_delay <= '0;
      held_slot <= '0;
      active <= '0;
      pursuit_done <= '0;
      pursuit_mask <= '0;
      command_mask <= '0;
      command_max_taps <= '0;
      command_peak_floor <= '0;
      command_schur_floor <= '0;
      command_init_p <= '0;
      chain_set <= '0;
      taps_now <= '0;
      pass_only <= 1'b0;
      in_command <= 1'b0;
      chain <= '0;
      view_chain <= '0;
      slot <= '0;
      word_count <= '0;
      gap <= '0;
      group <= '0;
      wait_mask <= '0;
      got_opcode <= OP_DONE;
      seq_op_held <= SEQ_CAPTURE;
      window_low <= 8'hff;
      window_high <= 8'h00;
      residual_chains <= '0;
      residual_first <= '0;
      scan_mask <= '0;
      scan_delay <= '0;
      scan_found <= 1'b0;
      later_count <= '0;
      partner_found <= 1'b0;
      partner_multi <= 1'b0;
      partner_delay <= '0;
      partner_slot <= '0;
      partner_ref <= '0;
      send_partner <= 1'b0;
      partner_entry <= 1'b0;
      send_mask <= '0;
      send_last <= 1'b0;
      tap_buffer <= '0;
      send_ref <= '0;
      pending_acquisition <= 1'b0;
      pending_pass <= 1'b0;
      pending_load <= 1'b0;
      fill_ref <= '0;
      track_chain <= '0;
      updating <= 1'b0;
      served <= '0;
      track_size <= '0;
      ref_active <= '0;
      now <= '0;
      stamped <= '0;
      interval <= '0;
      interval_live <= 1'b0;
      track_enable_q <= 1'b0;
      tracking <= 1'b0;
      acquisition_cycles <= '0;
      pass_cycles <= '0;
      count_acquisition <= 1'b0;
      count_pass <= 1'b0;
      rls_max_interval <= '0;
      error_set <= 1'b0;
      skip_set <= 1'b0;
      saturate_set <= 1'b0;
      engine_start <= 1'b0;
      engine_op <= CMD_BORDER;
      engine_size <= '0;
      load_error <= 1'b0;
    end else begin
      error_set <= 1'b0;
      skip_set <= 1'b0;
      saturate_set <= 1'b0;
      engine_start <= 1'b0;
      now <= now + 32'd1;
      track_enable_q <= track_enable;

      // restart the interval figures when tracking is enabled
      if (track_enable && !track_enable_q) begin
        stamped <= '0;
        rls_max_interval <= '0;
      end

      // mark chains whose pursuit has ended
      if (count_acquisition) begin
        pursuit_done <= pursuit_done | (pursuit_mask & ~active);
      end

      // time the acquisition and the pass
      if (count_acquisition) begin
        acquisition_cycles <= acquisition_cycles + 32'd1;
      end
      if (count_pass) begin
        pass_cycles <= pass_cycles + 32'd1;
      end
      if (count_pass && seq_done) begin
        count_pass <= 1'b0;
      end

      // hold commands that arrive during a tracking update
      if (start_acquisition) begin
        pending_acquisition <= 1'b1;
      end
      if (start_pass) begin
        pending_pass <= 1'b1;
      end
      if (load_taps) begin
        pending_load <= 1'b1;
      end

      // Take a command's chains from the write that starts it, since a later write may change CHAIN_MASK
      // while the command waits for the update in progress.
      if (start_acquisition || start_pass || load_taps) begin
        command_mask <= chain_mask;
      end

      // The tracking bit falls in any state once no chain can be tracked and no update is in progress, so a
      // command that waits for its engines, or that takes every tracked chain, clears it too. S_TRACK_PICK sets it.
      if (track_set == '0 && !updating) begin
        tracking <= 1'b0;
      end

      // keys written from the register bus while idle
      if (key_write && state == S_IDLE) begin
        key_valid_q[key_index] <= key_write_valid;
        key_ref_q[key_index] <= key_write_ref;
        key_delay_q[key_index] <= key_write_delay;
      end

      case (state)
        S_IDLE: begin
          in_command <= 1'b0;
          // Sample the settings here, so that register writes during a command act from the next command.
          command_max_taps <= max_taps;
          command_peak_floor <= peak_floor;
          command_schur_floor <= schur_floor;
          command_init_p <= init_p;
          if (pending_acquisition || pending_pass) begin
            pass_only <= pending_pass && !pending_acquisition;
            pending_acquisition <= 1'b0;
            pending_pass <= 1'b0;
            in_command <= 1'b1;
            state <= S_ACQ_START;
          end else if (pending_load) begin
            pending_load <= 1'b0;
            in_command <= 1'b1;
            chain <= first_chain(command_mask);
            view_chain <= first_chain(command_mask);
            chain_set <= command_mask;
            slot <= '0;
            load_error <= 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
              check_count[lane] <= '0;
            end
            state <= S_LOAD_CHECK;
          end else if (track_enable && !(start_acquisition || start_pass || load_taps)) begin
            // A command written together with TRACK_EN starts first, because its chains must not be updated.
            resume_state <= S_IDLE;
            state <= S_TRACK_PICK;
          end
        end

        // clear the support of every chain in the mask
        S_ACQ_START: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (command_mask[lane] && !pass_only) begin
              for (int index = 0; index < 16; index++) begin
                key_valid_q[16*lane + index] <= 1'b0;
              end
              for (int ref_index = 0; ref_index < 4; ref_index++) begin
                ref_count[lane][ref_index] <= '0;
              end
            end
          end
          active <= command_mask;
          chain_set <= command_mask;
          // A pass alone keeps the pursuit-done bits, which only the chain's next acquisition clears.
          if (!pass_only) begin
            pursuit_done <= pursuit_done & ~command_mask;
          end
          pursuit_mask <= pass_only ? 4'd0 : command_mask;
          taps_now <= '0;
          acquisition_cycles <= '0;
          count_acquisition <= !pass_only;
          chain <= first_chain(command_mask);
          view_chain <= first_chain(command_mask);
          slot <= '0;
          state <= pass_only ? S_CAPTURE_SEND : S_ACQ_CLEAR;
        end

        // zero the stored slots, so that slots the pursuit does not fill read as zero
        S_ACQ_CLEAR: begin
          if (chain_set == '0) begin
            chain_set <= command_mask;
            state <= S_CAPTURE_SEND;
          end else if (support_grant) begin
            slot <= slot + 5'd1;
            if (slot == 5'd15) begin
              slot <= '0;
              chain_set[chain] <= 1'b0;
              chain <= first_chain(chain_set & ~(4'd1 << chain));
              view_chain <= first_chain(chain_set & ~(4'd1 << chain));
            end
          end
        end

        S_CAPTURE_SEND: begin
          wait_mask <= command_mask;
          got_opcode <= OP_DONE;
          seq_op_held <= SEQ_CAPTURE;
          after_wait <= S_ITERATION;
          gap <= 4'd8;
          state <= S_GAP;
        end

        // Leave eight cycles between the last lane message and the sequencer command, so every lane is armed first.
        S_GAP: begin
          if (gap == 4'd0) begin
            state <= S_SEQ_REQUEST;
          end else begin
            gap <= gap - 4'd1;
          end
        end

        S_SEQ_REQUEST: begin
          if (seq_ready) begin
            // Start seven below zero, because the first broadcast word leaves the top six cycles after this request and seq_done arrives here one cycle after the last word.
            if (seq_op_held == SEQ_PASS) begin
              pass_cycles <= 32'hffff_fff9;
              count_pass <= 1'b1;
            end
            state <= S_WAIT;
          end
        end

        // Passes, captures and residual sweeps, whose waits look for DONE, leave the datapath and the Gram
        // macros alone, so tracking goes on while they run. Atom and Gram sweeps end with result words
        // for the Gram macros, which the datapath would overrule.
        S_WAIT: begin
          if (seq_seen && ((got & wait_mask) == wait_mask)) begin
            window_low <= 8'hff;
            window_high <= 8'h00;
            step_next <= after_wait;
            state <= (after_wait == S_RESIDUAL_NEXT && track_set != '0) ? S_STEP : after_wait;
          end else if (got_opcode == OP_DONE && track_set != '0) begin
            resume_state <= S_WAIT;
            state <= S_TRACK_PICK;
          end
        end

        // start an iteration with the chains that can still grow
        S_ITERATION: begin
          if (pass_only && taps_now != 5'd0) begin
            state <= S_IDLE;
          end else begin
            if (taps_now >= command_max_taps || active == '0) begin
              active <= '0;
              chain_set <= command_mask;
              after_writeback <= S_IDLE;
              step_next <= S_WRITEBACK_NEXT;
              state <= (track_set != '0) ? S_STEP : S_WRITEBACK_NEXT;
            end else begin
              step_next <= S_PASS_SEND;
              state <= (track_set != '0) ? S_STEP : S_PASS_SEND;
            end
          end
        end

        S_PASS_SEND: begin
          wait_mask <= active;
          got_opcode <= OP_DONE;
          seq_op_held <= SEQ_PASS;
          after_wait <= S_PEAK;
          gap <= 4'd8;
          state <= S_GAP;
          if (pass_only) begin
            taps_now <= 5'd1;
            after_wait <= S_ITERATION;
          end
        end

        S_PEAK: begin
          if (peak_idle) begin
            for (int lane = 0; lane < 4; lane++) begin
              new_ref[lane] <= peak_ref[2*lane +: 2];
              new_delay[lane] <= peak_delay[8*lane +: 8];
            end
            active <= active & peak_found;
            chain <= first_chain(active & peak_found);
            view_chain <= first_chain(active & peak_found);
            if ((active & peak_found) == '0) begin
              state <= S_ITERATION;
            end else begin
              step_next <= S_ATOM_SEND;
              state <= (track_set != '0) ? S_STEP : S_ATOM_SEND;
            end
          end
        end

        // send one atom header to each chain still in the pursuit
        S_ATOM_SEND: begin
          if (new_delay[chain] < window_low) begin
            window_low <= new_delay[chain];
          end
          if (new_delay[chain] > window_high) begin
            window_high <= new_delay[chain];
          end
          if ((active >> chain) == 4'd1) begin
            wait_mask <= active;
            got_opcode <= OP_ATOM_RESULT;
            seq_op_held <= SEQ_SWEEP;
            after_wait <= S_GRAM_START;
            gap <= 4'd8;
            state <= S_GAP;
          end else begin
            chain <= first_chain(active & ~((4'd2 << chain) - 4'd1));
            view_chain <= first_chain(active & ~((4'd2 << chain) - 4'd1));
          end
        end

        S_GRAM_START: begin
          chain_set <= active;
          group <= '0;
          chain <= first_chain(active);
          view_chain <= first_chain(active);
          word_count <= '0;
          if (taps_now == 5'd0) begin
            step_next <= S_BORDER_NEXT;
            state <= (track_set != '0) ? S_STEP : S_BORDER_NEXT;
          end else begin
            step_next <= S_GRAM_SEND;
            state <= (track_set != '0) ? S_STEP : S_GRAM_SEND;
          end
        end

        // send a Gram header and up to min(N, 4) old atoms to each chain
        S_GRAM_SEND: begin
          if (word_count == 5'd0) begin
            slot <= 5'(GROUP * group);
            if (new_delay[chain] < window_low) begin
              window_low <= new_delay[chain];
            end
            if (new_delay[chain] > window_high) begin
              window_high <= new_delay[chain];
            end
          end else begin
            slot <= slot + 5'd1;
            if (cur_delay < window_low) begin
              window_low <= cur_delay;
            end
            if (cur_delay > window_high) begin
              window_high <= cur_delay;
            end
          end
          if ((word_count == 5'(GROUP)) || (5'(GROUP * group) + word_count == taps_now)) begin
            word_count <= '0;
            if ((active >> chain) == 4'd1) begin
              wait_mask <= active;
              got_opcode <= OP_GRAM_RESULT;
              seq_op_held <= SEQ_SWEEP;
              after_wait <= S_GRAM_NEXT;
              gap <= 4'd8;
              state <= S_GAP;
            end else begin
              chain <= first_chain(active & ~((4'd2 << chain) - 4'd1));
              view_chain <= first_chain(active & ~((4'd2 << chain) - 4'd1));
            end
          end else begin
            word_count <= word_count + 5'd1;
          end
        end

        S_GRAM_NEXT: begin
          chain <= first_chain(active);
          view_chain <= first_chain(active);
          if (5'(group + 5'd1) * 5'(GROUP) < taps_now) begin
            group <= group + 5'd1;
            step_next <= S_GRAM_SEND;
            state <= (track_set != '0) ? S_STEP : S_GRAM_SEND;
          end else begin
            chain_set <= active;
            step_next <= S_BORDER_NEXT;
            state <= (track_set != '0) ? S_STEP : S_BORDER_NEXT;
          end
        end

        // border each chain in turn
        S_BORDER_NEXT: begin
          if (active == '0 && chain_set == '0) begin
            state <= S_RESIDUAL_START;
          end else begin
            chain <= first_chain(chain_set);
            view_chain <= first_chain(chain_set);
            engine_start <= (chain_set != '0);
            engine_op <= CMD_BORDER;
            engine_size <= taps_now;
            state <= (chain_set != '0) ? S_BORDER_WAIT : S_RESIDUAL_START;
          end
        end

        S_BORDER_WAIT: begin
          if (engine_done) begin
            chain_set[chain] <= 1'b0;
            if (engine_accepted) begin
              key_valid_q[{chain, taps_now[3:0]}] <= 1'b1;
              key_ref_q[{chain, taps_now[3:0]}] <= new_ref[chain];
              key_delay_q[{chain, taps_now[3:0]}] <= new_delay[chain];
              ref_count[chain][new_ref[chain]] <= ref_count[chain][new_ref[chain]] + 3'd1;
              slot <= '0;
              state <= S_TAP_WRITE;
            end else begin
              active[chain] <= 1'b0;
              step_next <= S_BORDER_NEXT;
              state <= (track_set != '0) ? S_STEP : S_BORDER_NEXT;
            end
          end
        end

        // store every tap of the chain after projection
        S_TAP_WRITE: begin
          if (support_grant) begin
            slot <= slot + 5'd1;
            if (slot == taps_now) begin
              step_next <= S_BORDER_NEXT;
              state <= (track_set != '0) ? S_STEP : S_BORDER_NEXT;
            end
          end
        end

        S_RESIDUAL_START: begin
          taps_now <= taps_now + 5'd1;
          chain_set <= command_mask;
          if (active == '0 || taps_now + 5'd1 >= command_max_taps) begin
            active <= '0;
            chain <= first_chain(command_mask);
            view_chain <= first_chain(command_mask);
            slot <= '0;
            after_writeback <= S_IDLE;
            step_next <= S_WRITEBACK_NEXT;
            state <= (track_set != '0) ? S_STEP : S_WRITEBACK_NEXT;
          end else begin
            residual_chains <= active;
            residual_first <= active;
            for (int lane = 0; lane < 4; lane++) begin
              residual_started[lane] <= 1'b0;
              residual_left[lane] <= '0;
            end
            step_next <= S_RESIDUAL_NEXT;
            state <= (track_set != '0) ? S_STEP : S_RESIDUAL_NEXT;
          end
        end

        // find the next delay group of every chain
        S_RESIDUAL_NEXT: begin
          if (residual_chains == '0) begin
            state <= S_ITERATION;
          end else begin
            chain <= first_chain(residual_chains);
            view_chain <= first_chain(residual_chains);
            chain_set <= residual_chains;
            wait_mask <= '0;
            got_opcode <= OP_DONE;
            slot <= '0;
            scan_found <= 1'b0;
            later_count <= '0;
            partner_found <= 1'b0;
            partner_multi <= 1'b0;
            scan_mask <= '0;
            state <= S_RESIDUAL_SCAN;
          end
        end

        // A group split over sweeps keeps its delay, so its slots are found again by that delay.
        S_RESIDUAL_SCAN: begin
          if (cur_valid) begin
            if (residual_left[chain] != '0) begin
              if (cur_delay == residual_delay[chain]) begin
                scan_found <= 1'b1;
                scan_slot[cur_ref] <= slot[3:0];
              end
            end else if (!residual_started[chain] || cur_delay > residual_delay[chain]) begin
              if (!scan_found || cur_delay < scan_delay) begin
                scan_found <= 1'b1;
                scan_delay <= cur_delay;
                scan_mask <= 4'(1 << cur_ref);
                scan_slot[cur_ref] <= slot[3:0];
              end else if (cur_delay == scan_delay) begin
                scan_mask[cur_ref] <= 1'b1;
                scan_slot[cur_ref] <= slot[3:0];
              end
            end
          end
          slot <= slot + 5'd1;
          if (slot == 5'd15) begin
            slot <= '0;
            if (residual_left[chain] == '0) begin
              residual_left[chain] <= scan_mask;
              residual_delay[chain] <= scan_delay;
              residual_started[chain] <= 1'b1;
            end
            state <= S_RESIDUAL_MORE;
          end
        end

        // count the later taps and find the lowest later group
        S_RESIDUAL_MORE: begin
          if (cur_valid && cur_delay > residual_delay[chain]) begin
            if (!later_count[1]) begin
              later_count <= later_count + 2'd1;
            end
            if (!partner_found || cur_delay < partner_delay) begin
              partner_found <= 1'b1;
              partner_multi <= 1'b0;
              partner_delay <= cur_delay;
              partner_slot <= slot[3:0];
              partner_ref <= cur_ref;
            end else if (cur_delay == partner_delay) begin
              partner_multi <= 1'b1;
            end
          end
          slot <= slot + 5'd1;
          if (slot == 5'd15) begin
            send_mask <= chunk;
            state <= S_RESIDUAL_READ;
            if (!scan_found) begin
              residual_chains[chain] <= 1'b0;
              chain_set[chain] <= 1'b0;
              state <= S_RESIDUAL_FINISH;
            end
          end
        end

        S_RESIDUAL_READ: begin
          send_partner <= partner_ok;
          partner_entry <= partner_ok;
          send_last <= ((residual_left[chain] & ~send_mask) == '0) && (later_count == (partner_ok ? 2'd1 : 2'd0));
          word_count <= '0;
          send_ref <= first_ref(send_mask);
          state <= S_RESIDUAL_SEND;
        end

        // Send the header and two words per reference. Each tap is read from the datapath's result words
        // one cycle ahead, and its h_Q is held for the second word.
        S_RESIDUAL_SEND: begin
          word_count <= word_count + 5'd1;
          if (word_count[0]) begin
            tap_buffer <= {result_value[49:32], result_value[17:0]};
          end
          if (word_count == 5'd0) begin
            if (residual_delay[chain] < window_low) begin
              window_low <= residual_delay[chain];
            end
            if (send_partner && partner_delay > window_high) begin
              window_high <= partner_delay;
            end else if (!send_partner && residual_delay[chain] > window_high) begin
              window_high <= residual_delay[chain];
            end
          end else if (!word_count[0] && partner_entry) begin
            partner_entry <= 1'b0;
          end else if (!word_count[0]) begin
            send_ref <= next_ref;
            if ((send_mask & ~((4'd2 << send_ref) - 4'd1)) == '0) begin
              if (send_partner) begin
                residual_delay[chain] <= partner_delay;
              end
              residual_left[chain] <= residual_left[chain] & ~send_mask;
              residual_first[chain] <= 1'b0;
              wait_mask[chain] <= 1'b1;
              if (send_last) begin
                residual_chains[chain] <= 1'b0;
              end
              chain_set[chain] <= 1'b0;
              state <= S_RESIDUAL_FINISH;
            end
          end
        end

        S_RESIDUAL_FINISH: begin
          if (chain_set == '0) begin
            if (wait_mask == '0) begin
              state <= S_RESIDUAL_NEXT;
            end else begin
              seq_op_held <= SEQ_SWEEP;
              after_wait <= S_RESIDUAL_NEXT;
              gap <= 4'd8;
              state <= S_GAP;
            end
          end else begin
            chain <= first_chain(chain_set);
            view_chain <= first_chain(chain_set);
            slot <= '0;
            scan_found <= 1'b0;
            later_count <= '0;
            partner_found <= 1'b0;
            partner_multi <= 1'b0;
            scan_mask <= '0;
            state <= S_RESIDUAL_SCAN;
          end
        end

        // send the taps of each chain in the set
        S_WRITEBACK_NEXT: begin
          if (updating) begin
            // A tracking update passes here before and after the write-back of its one chain.
            for (int ref_index = 0; ref_index < 4; ref_index++) begin
              rank[ref_index] <= '0;
            end
            slot <= '0;
            state <= track_committed ? S_TRACK_DONE : S_WRITEBACK_SLOT;
          end else if (chain_set == '0) begin
            count_acquisition <= 1'b0;
            state <= after_writeback;
          end else begin
            chain <= first_chain(chain_set);
            view_chain <= first_chain(chain_set);
            for (int ref_index = 0; ref_index < 4; ref_index++) begin
              rank[ref_index] <= '0;
            end
            slot <= '0;
            state <= S_WRITEBACK_SLOT;
          end
        end

        // Tracking leaves the unused entries alone, because the lane's shadow bank is a copy of the
        // active one after every commit.
        S_WRITEBACK_SLOT: begin
          if (slot == 5'd16) begin
            fill_ref <= '0;
            word_count <= '0;
            state <= updating ? S_WRITEBACK_COMMIT : S_WRITEBACK_FILL;
          end else if (!cur_valid) begin
            slot <= slot + 5'd1;
          end else if (support_grant) begin
            state <= S_WRITEBACK_HEADER;
          end
        end

        S_WRITEBACK_HEADER: begin
          tap_buffer <= tap_value;
          state <= S_WRITEBACK_REAL;
        end

        S_WRITEBACK_REAL: begin
          state <= S_WRITEBACK_IMAG;
        end

        S_WRITEBACK_IMAG: begin
          rank[cur_ref] <= rank[cur_ref] + 3'd1;
          slot <= slot + 5'd1;
          state <= S_WRITEBACK_SLOT;
        end

        // mark the unused entries of the shadow bank invalid
        S_WRITEBACK_FILL: begin
          if (rank[fill_ref] >= 3'(MAX_TAPS_PER_REF)) begin
            fill_ref <= fill_ref + 2'd1;
            if (fill_ref == 2'd3) begin
              state <= S_WRITEBACK_COMMIT;
            end
          end else if (word_count == 5'd2) begin
            word_count <= '0;
            rank[fill_ref] <= rank[fill_ref] + 3'd1;
          end else begin
            word_count <= word_count + 5'd1;
          end
        end

        S_WRITEBACK_COMMIT: begin
          if (!updating) begin
            wait_mask <= 4'(1 << chain);
            got_opcode <= OP_DONE;
          end
          state <= S_WRITEBACK_DONE;
        end

        S_WRITEBACK_DONE: begin
          if (updating ? track_committed : got[chain]) begin
            if (!updating) begin
              chain_set[chain] <= 1'b0;
            end
            state <= S_WRITEBACK_NEXT;
          end
        end

        // refuse a slot set that breaks the support rules
        S_LOAD_CHECK: begin
          if (chain_set == '0) begin
            if (load_error) begin
              error_set <= 1'b1;
              state <= S_IDLE;
            end else begin
              chain_set <= command_mask;
              chain <= first_chain(command_mask);
              view_chain <= first_chain(command_mask);
              after_writeback <= S_LOAD_INIT;
              step_next <= S_WRITEBACK_NEXT;
              state <= (track_set != '0) ? S_STEP : S_WRITEBACK_NEXT;
            end
          end else begin
            // Compare each slot in the cycle after it is read, which takes one extra cycle a chain.
            held_valid <= cur_valid && (slot != 5'd16);
            held_ref <= cur_ref;
            held_delay <= cur_delay;
            held_slot <= slot[3:0];
            if (duplicate) begin
              load_error <= 1'b1;
            end
            if (cur_valid && slot != 5'd16) begin
              check_count[cur_ref] <= check_count[cur_ref] + 4'd1;
              if (check_count[cur_ref] >= 4'(MAX_TAPS_PER_REF)) begin
                load_error <= 1'b1;
              end
            end
            slot <= slot + 5'd1;
            if (slot == 5'd16) begin
              slot <= '0;
              chain_set[chain] <= 1'b0;
              chain <= first_chain(chain_set & ~(4'd1 << chain));
              view_chain <= first_chain(chain_set & ~(4'd1 << chain));
              for (int ref_index = 0; ref_index < 4; ref_index++) begin
                check_count[ref_index] <= '0;
              end
            end
          end
        end

        // set P to INIT_P times the identity
        S_LOAD_INIT: begin
          chain_set <= command_mask;
          chain <= first_chain(command_mask);
          view_chain <= first_chain(command_mask);
          state <= S_LOAD_INIT_WAIT;
          engine_start <= (command_mask != '0);
          engine_op <= CMD_INIT;
          if (command_mask == '0) begin
            state <= S_IDLE;
          end
        end

        S_LOAD_INIT_WAIT: begin
          if (engine_done) begin
            chain_set[chain] <= 1'b0;
            if ((chain_set & ~(4'd1 << chain)) == '0) begin
              state <= S_IDLE;
            end else begin
              chain <= first_chain(chain_set & ~(4'd1 << chain));
              view_chain <= first_chain(chain_set & ~(4'd1 << chain));
              engine_start <= 1'b1;
            end
          end
        end

        // Start a step of a command once every tracked chain has been updated since the last step began,
        // so that at most one step falls between two updates of a chain. A step that finds no work
        // passes at once.
        S_STEP: begin
          if ((step_next == S_BORDER_NEXT && chain_set == '0) || (step_next == S_RESIDUAL_NEXT && residual_chains == '0)) begin
            state <= step_next;
          end else if (due != '0) begin
            resume_state <= S_STEP;
            state <= S_TRACK_PICK;
          end else begin
            served <= '0;
            chain <= first_chain(active);
            view_chain <= first_chain(active);
            state <= step_next;
          end
        end

        // track one chain per update, in turn
        S_TRACK_PICK: begin
          chain <= pick;
          view_chain <= pick;
          slot <= '0;
          track_size <= '0;
          for (int ref_index = 0; ref_index < 4; ref_index++) begin
            ref_total[ref_index] <= '0;
            check_count[ref_index] <= '0;
          end
          if (track_set != '0) begin
            tracking <= 1'b1;
            updating <= 1'b1;
            track_chain <= pick;
            served[pick] <= 1'b1;
            state <= S_TRACK_ORDER;
          end else begin
            state <= resume_state;
          end
        end

        S_TRACK_ORDER: begin
          // time the interval since the last update of this chain, and compare it in the next cycle
          if (slot == 5'd0) begin
            stamp[chain] <= now;
            stamped[chain] <= 1'b1;
            interval <= now - stamp[chain];
            interval_live <= stamped[chain];
          end
          if (slot == 5'd1 && interval_live && interval > rls_max_interval) begin
            rls_max_interval <= interval;
          end
          if (cur_valid) begin
            ref_total[cur_ref] <= ref_total[cur_ref] + 4'd1;
            track_size <= slot + 5'd1;
          end
          slot <= slot + 5'd1;
          if (slot == 5'd15) begin
            slot <= '0;
            held_valid <= 1'b0;
            state <= S_TRACK_PLACE;
          end
        end

        // Place each slot at its lane position in the cycle after it is read, to keep the key lookup apart from the sum.
        S_TRACK_PLACE: begin
          held_valid <= cur_valid && (slot != 5'd16);
          held_ref <= cur_ref;
          held_slot <= slot[3:0];
          if (held_valid) begin
            order[position[3:0]] <= held_slot;
            check_count[held_ref] <= check_count[held_ref] + 4'd1;
          end
          slot <= slot + 5'd1;
          if (slot == 5'd16) begin
            state <= S_TRACK_SEND;
          end
        end

        S_TRACK_SEND: begin
          state <= S_TRACK_RECEIVE;
        end

        S_TRACK_RECEIVE: begin
          if (track_regressor) begin
            gap <= 4'd5;
            state <= S_TRACK_RLS;
          end
        end

        // judge each reference against the energy floor, then update
        S_TRACK_RLS: begin
          if (gap == 4'd0) begin
            for (int ref_index = 0; ref_index < 4; ref_index++) begin
              ref_active[ref_index] <= (2'(ref_index) == energy_sum_ref) ? (energy_sum >= 36'(energy_floor)) : energy_above[ref_index];
            end
            engine_start <= 1'b1;
            engine_op <= CMD_RLS;
            engine_size <= track_size;
            state <= S_TRACK_RLS_WAIT;
          end else begin
            gap <= gap - 4'd1;
          end
        end

        S_TRACK_RLS_WAIT: begin
          if (engine_done) begin
            slot <= '0;
            saturate_set <= engine_saturated;
            if (engine_accepted) begin
              state <= S_TRACK_READ;
            end else begin
              skip_set <= 1'b1;
              updating <= 1'b0;
              state <= resume_state;
            end
          end
        end

        S_TRACK_READ: begin
          if (slot == track_size) begin
            state <= S_WRITEBACK_NEXT;
          end else if (!cur_valid) begin
            slot <= slot + 5'd1;
          end else if (support_grant) begin
            state <= S_TRACK_UPDATE;
          end
        end

        // Write the updated tap from the word just read. A host access that takes the port instead
        // sends the slot back to be read again.
        S_TRACK_UPDATE: begin
          if (support_grant) begin
            slot <= slot + 5'd1;
          end
          state <= S_TRACK_READ;
        end

        S_TRACK_DONE: begin
          rls_count[chain] <= rls_count[chain] + 32'd1;
          updating <= 1'b0;
          state <= resume_state;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  function automatic logic [1:0] first_ref(input logic [3:0] mask);
    return first_chain(mask);
  endfunction

endmodule
