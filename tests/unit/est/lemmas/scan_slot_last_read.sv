  // Failing lemma for the estimator's mutant 105, which must fail at the last read of a sweep
  // module: ec_est_control
  // cut: got seq_seen track_regressor track_committed served stamped load_error wait_mask
  // cut: got_opcode gap group pending_acquisition pending_pass pending_load in_command
  // cut: count_acquisition count_pass seq_op_held window_low window_high tap_buffer track_chain
  // cut: interval_live track_enable_q tracking engine_start engine_op engine_size held_valid
  // cut: held_ref held_delay held_slot fill_ref track_size ref_active energy_sum energy_sum_ref
  // cut: energy_above energy_valid residual now interval pursuit_done pursuit_mask
  // cut: acquisition_cycles pass_cycles rls_max_interval error_set skip_set saturate_set
  // cut: command_peak_floor command_schur_floor command_init_p cur_delay cur_ref cur_valid
  // cut: has_taps slot
  // Check every datapath read of a residual sweep, the unused read with its last word included. This
  // shows the read in which the mutant differs and that the proof finds it. The slot counter is cut
  // as well, so that a scan can end in any cycle and the failing run stays short.

  logic       lemma_armed = 1'b0;
  logic [3:0] slot_stale;
  logic       slot_write;

  // copy the write condition of scan_slot
  always_comb begin
    slot_write = 1'b0;
    if (state == S_RESIDUAL_SCAN && cur_valid) begin
      if (residual_left[chain] != '0) begin
        slot_write = (cur_delay == residual_delay[chain]);
      end else if (!residual_started[chain] || cur_delay > residual_delay[chain]) begin
        slot_write = !scan_found || cur_delay <= scan_delay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lemma_armed <= 1'b1;
      slot_stale <= '1;
    end else if (slot_write) begin
      slot_stale[cur_ref] <= 1'b0;
    end
  end

  // Hold the first reset, keep MAX_TAPS in the register block's range and take packed_support's
  // result, then check every read
  always_comb begin
    if (!lemma_armed) begin
      assume (!rst_n);
    end
    assume (max_taps >= 5'd1 && max_taps <= 5'd16);
    assume (!(state == S_RESIDUAL_SCAN && slot == 5'd15 && cur_valid));
    if (lemma_armed && rst_n && state == S_RESIDUAL_SEND) begin
      if (word_count == 5'd0) begin
        if (!partner_entry) begin
          assert (!slot_stale[send_ref]);
        end
      end else if (!word_count[0]) begin
        if (partner_entry) begin
          assert (!slot_stale[send_ref]);
        end else begin
          assert (!slot_stale[next_ref]);
        end
      end
    end
  end
