  // Lemma for the top's mutant 105, whose scan_delay also takes its scan update outside S_RESIDUAL_SCAN
  // module: ec_est_control
  // cut: got seq_seen track_regressor track_committed served stamped load_error wait_mask
  // cut: got_opcode gap group pending_acquisition pending_pass pending_load in_command
  // cut: count_acquisition count_pass seq_op_held window_low window_high tap_buffer track_chain
  // cut: interval_live track_enable_q tracking engine_start engine_op engine_size held_valid
  // cut: held_ref held_delay held_slot fill_ref track_size ref_active energy_sum energy_sum_ref
  // cut: energy_above energy_valid residual now interval pursuit_done pursuit_mask
  // cut: acquisition_cycles pass_cycles rls_max_interval error_set skip_set saturate_set
  // cut: command_peak_floor command_schur_floor command_init_p cur_delay cur_ref cur_valid
  // cut: has_taps
  // Mark scan_delay as stale in every cycle outside a scan, follow the stale value into the registers
  // that copy or compare it, and show that no read whose result reaches a port or a lasting register
  // takes a stale value. The mutant differs from this module only in stale values.

  logic       lemma_armed = 1'b0;
  logic       delay_stale;
  logic [3:0] group_stale;
  logic       flags_stale;
  logic       partner_stale;
  logic       delay_write;
  logic       partner_write;

  // copy the write conditions of scan_delay and of the partner registers
  always_comb begin
    delay_write = state == S_RESIDUAL_SCAN && cur_valid && residual_left[chain] == '0
      && (!residual_started[chain] || cur_delay > residual_delay[chain]) && (!scan_found || cur_delay < scan_delay);
    partner_write = state == S_RESIDUAL_MORE && cur_valid && cur_delay > residual_delay[chain]
      && (!partner_found || cur_delay < partner_delay);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lemma_armed <= 1'b1;
      delay_stale <= 1'b0;
      group_stale <= '0;
      flags_stale <= 1'b0;
      partner_stale <= 1'b0;
    end else begin
      if (state != S_RESIDUAL_SCAN) begin
        delay_stale <= 1'b1;
      end else if (delay_write) begin
        delay_stale <= 1'b0;
      end

      // residual_delay copies scan_delay at the end of a scan and partner_delay after a chained sweep
      if (state == S_RESIDUAL_SCAN && slot == 5'd15 && residual_left[chain] == '0) begin
        group_stale[chain] <= delay_stale;
      end
      if (state == S_RESIDUAL_SEND && word_count != 5'd0 && !word_count[0] && !partner_entry
          && (send_mask & ~((4'd2 << send_ref) - 4'd1)) == '0 && send_partner) begin
        group_stale[chain] <= partner_stale;
      end

      // the later-tap count and the partner search compare with residual_delay
      if (state == S_RESIDUAL_MORE && group_stale[chain]) begin
        flags_stale <= 1'b1;
      end else if (state == S_RESIDUAL_NEXT || state == S_RESIDUAL_FINISH) begin
        flags_stale <= 1'b0;
      end
      if (partner_write) begin
        partner_stale <= group_stale[chain] || flags_stale;
      end
    end
  end

  // Hold the first reset, keep MAX_TAPS in the register block's range and take packed_support's
  // result, then check every read of a value that may be stale
  always_comb begin
    if (!lemma_armed) begin
      assume (!rst_n);
    end
    assume (max_taps >= 5'd1 && max_taps <= 5'd16);
    assume (!(state == S_RESIDUAL_SCAN && slot == 5'd15 && cur_valid));
    if (lemma_armed && rst_n) begin
      if (state == S_RESIDUAL_SCAN && cur_valid) begin
        if (residual_left[chain] != '0 || residual_started[chain]) begin
          assert (!group_stale[chain]);
        end
        if (residual_left[chain] == '0 && scan_found && (!residual_started[chain] || cur_delay > residual_delay[chain])) begin
          assert (!delay_stale);
        end
      end
      if (state == S_RESIDUAL_MORE && scan_found) begin
        assert (!group_stale[chain]);
        assert (!flags_stale);
        if (partner_found) begin
          assert (!partner_stale);
        end
      end
      if (state == S_RESIDUAL_READ) begin
        assert (!flags_stale);
        if (partner_found) begin
          assert (!partner_stale);
        end
      end
      if (state == S_RESIDUAL_SEND) begin
        assert (!group_stale[chain]);
        if (send_partner || partner_entry) begin
          assert (!partner_stale);
        end
      end
    end
  end
