  // Lemma that each chain's split group keeps a witness key, for the estimator's mutant 23
  // module: ec_est_control
  // cut: got seq_seen track_regressor track_committed served stamped load_error wait_mask
  // cut: got_opcode gap group pending_acquisition pending_pass pending_load in_command
  // cut: count_acquisition count_pass seq_op_held window_low window_high tap_buffer track_chain
  // cut: interval_live track_enable_q tracking engine_start engine_op engine_size held_valid
  // cut: held_ref held_delay held_slot fill_ref track_size ref_active energy_sum energy_sum_ref
  // cut: energy_above energy_valid residual now interval pursuit_done pursuit_mask
  // cut: acquisition_cycles pass_cycles rls_max_interval error_set skip_set saturate_set
  // cut: command_peak_floor command_schur_floor command_init_p
  // A split group is found again by its delay. The slot whose delay the scan took stays valid with
  // that delay until a key of its chain is written, which the lemma of mutant 23 takes as given.

  logic       lemma_armed = 1'b0;
  logic       recompute;
  logic       delay_write;
  logic       key_event [4];
  logic [3:0] scan_witness;
  logic       scan_witness_kept;
  logic [3:0] witness [4];
  logic [7:0] witness_delay [4];
  logic       witness_kept [4];

  // copy the write condition of scan_delay and find the writes of each chain's keys
  always_comb begin
    recompute = state == S_RESIDUAL_START && !(active == '0 || taps_now + 5'd1 >= command_max_taps);
    delay_write = state == S_RESIDUAL_SCAN && cur_valid && residual_left[chain] == '0
      && (!residual_started[chain] || cur_delay > residual_delay[chain]) && (!scan_found || cur_delay < scan_delay);
    for (int lane = 0; lane < 4; lane++) begin
      key_event[lane] = (key_write && state == S_IDLE && key_index[5:4] == 2'(lane))
        || (state == S_ACQ_START && command_mask[lane])
        || (state == S_BORDER_WAIT && engine_done && engine_accepted && chain == 2'(lane));
    end
  end

  // Note the slot whose delay the scan took, and give it to the chain as its witness at the end of the
  // scan. A write of the chain's keys drops the witness.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lemma_armed <= 1'b1;
      scan_witness_kept <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        witness_kept[lane] <= 1'b0;
      end
    end else begin
      if (delay_write) begin
        scan_witness <= slot[3:0];
        scan_witness_kept <= 1'b1;
      end else if (state != S_RESIDUAL_SCAN) begin
        scan_witness_kept <= 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (key_event[lane]) begin
          witness_kept[lane] <= 1'b0;
        end
      end
      if (state == S_RESIDUAL_SCAN && slot == 5'd15 && residual_left[chain] == '0) begin
        witness[chain] <= scan_witness;
        witness_delay[chain] <= scan_delay;
        witness_kept[chain] <= scan_witness_kept;
      end
    end
  end

  // Hold the first reset and keep MAX_TAPS in the register block's range, then check the witness keys
  always_comb begin
    if (!lemma_armed) begin
      assume (!rst_n);
    end
    assume (max_taps >= 5'd1 && max_taps <= 5'd16);
    if (lemma_armed && rst_n) begin
      assert (view_chain == chain);
      if (scan_witness_kept) begin
        assert (key_valid_q[{view_chain, scan_witness}] && key_delay_q[{view_chain, scan_witness}] == scan_delay);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (witness_kept[lane]) begin
          assert (key_valid_q[{2'(lane), witness[lane]}] && key_delay_q[{2'(lane), witness[lane]}] == witness_delay[lane]);
        end
      end
    end
  end
