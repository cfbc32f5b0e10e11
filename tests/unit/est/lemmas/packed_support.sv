  // Lemma that no recompute scans a support key in slot 15
  // module: ec_est_control
  // cut: got seq_seen track_regressor track_committed served stamped load_error wait_mask
  // cut: got_opcode gap group pending_acquisition pending_pass pending_load in_command
  // cut: count_acquisition count_pass seq_op_held window_low window_high tap_buffer track_chain
  // cut: interval_live track_enable_q tracking engine_start engine_op engine_size held_valid
  // cut: held_ref held_delay held_slot fill_ref track_size ref_active energy_sum energy_sum_ref
  // cut: energy_above energy_valid residual now interval pursuit_done pursuit_mask
  // cut: acquisition_cycles pass_cycles rls_max_interval error_set skip_set saturate_set
  // cut: command_peak_floor command_schur_floor command_init_p cur_delay cur_ref
  // cut: scan_found scan_mask scan_delay later_count partner_found partner_multi partner_delay
  // cut: partner_slot partner_ref send_partner partner_entry send_mask send_last send_ref
  // cut: slot word_count residual_left residual_started residual_delay residual_first
  // The pursuit adds one key a chain in each iteration, in slot taps_now, and a recompute follows
  // only while taps_now + 1 is below MAX_TAPS, so at most slots 0 to 14 are valid while one runs.
  // A bound on each chain's valid slots follows every key write, so that the search needs no key.
  // The lemmas of the scan take the result as given.

  logic       lemma_armed = 1'b0;
  logic [4:0] slot_bound [4];

  // raise the bound with each valid key written, and clear it with the keys
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lemma_armed <= 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        slot_bound[lane] <= '0;
      end
    end else begin
      if (key_write && state == S_IDLE && key_write_valid && slot_bound[key_index[5:4]] <= 5'(key_index[3:0])) begin
        slot_bound[key_index[5:4]] <= 5'(key_index[3:0]) + 5'd1;
      end
      if (state == S_ACQ_START && !pass_only) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (command_mask[lane]) begin
            slot_bound[lane] <= '0;
          end
        end
      end
      if (state == S_BORDER_WAIT && engine_done && engine_accepted && slot_bound[chain] <= 5'(taps_now[3:0])) begin
        slot_bound[chain] <= 5'(taps_now[3:0]) + 5'd1;
      end
    end
  end

  // Hold the first reset and keep MAX_TAPS in the register block's range, then check the bounds
  always_comb begin
    if (!lemma_armed) begin
      assume (!rst_n);
    end
    assume (max_taps >= 5'd1 && max_taps <= 5'd16);
    if (lemma_armed && rst_n) begin
      for (int index = 0; index < 64; index++) begin
        if (key_valid_q[index]) begin
          assert (5'(index % 16) < slot_bound[index / 16]);
        end
      end
      if (state == S_RESIDUAL_SCAN) begin
        assert (slot_bound[view_chain] <= 5'd15);
      end
    end
  end
