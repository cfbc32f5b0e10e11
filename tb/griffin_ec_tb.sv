// Griffin-EC top-level testbench

`timescale 1ns / 1ps

module griffin_ec_tb;

  import ec_tb_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  realtime core_period = 1.01725;
  realtime cfg_period = 4.0;

  // ports
  logic [127:0] fe_ref_data;
  logic         fe_ref_valid;
  logic [127:0] fe_rx_data;
  logic         fe_rx_valid;
  logic [127:0] fe_res_data;
  logic         fe_res_valid;
  logic [31:0]  cfg_in_data;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  griffin_ec dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .fe_ref_data   (fe_ref_data),
    .fe_ref_valid  (fe_ref_valid),
    .fe_rx_data    (fe_rx_data),
    .fe_rx_valid   (fe_rx_valid),
    .fe_res_data   (fe_res_data),
    .fe_res_valid  (fe_res_valid),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ec_frontend frontend (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .fe_ref_data  (fe_ref_data),
    .fe_ref_valid (fe_ref_valid),
    .fe_rx_data   (fe_rx_data),
    .fe_rx_valid  (fe_rx_valid),
    .fe_res_data  (fe_res_data),
    .fe_res_valid (fe_res_valid)
  );

  ec_cfg_host host (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .core_rst_n    (core_rst_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready)
  );

  // Read the core period before the clock starts, because the sign-off run appends it.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
  end

  // toggle the clocks
  initial begin
    #0.1;
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  // Count core cycles for every measurement.
  longint cycle = 0;
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // reset monitors
  bit core_reset_acted = 0;
  bit cfg_reset_acted = 0;
  int core_reset_cycles = 0;
  int cfg_reset_cycles_core = 0;
  int core_reset_cycles_cfg = 0;
  int cfg_reset_cycles = 0;

  always @(posedge clk_core) begin
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
    cfg_reset_cycles_core <= cfg_rst_n ? 0 : cfg_reset_cycles_core + 1;
    if (core_reset_cycles >= 4) begin
      core_reset_acted = 1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_cycles <= cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    core_reset_cycles_cfg <= core_rst_n ? 0 : core_reset_cycles_cfg + 1;
    if (cfg_reset_cycles >= 4) begin
      cfg_reset_acted = 1;
    end
  end

  // Check that control outputs are known once reset has acted; only a four-state simulator can fail this.
  always @(posedge clk_core) begin
    if (core_reset_acted && $isunknown(fe_res_valid)) begin
      fail("fe_res_valid is unknown");
    end
    if (core_reset_acted && fe_res_valid === 1'b1 && $isunknown(fe_res_data)) begin
      fail("fe_res_data is unknown while fe_res_valid is high");
    end
  end

  always @(posedge cfg_clk) begin
    if (core_reset_acted && cfg_reset_acted && $isunknown({cfg_in_ready, cfg_out_valid})) begin
      fail("cfg_in_ready or cfg_out_valid is unknown");
    end
    if (cfg_reset_acted && cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)) begin
      fail("cfg_out_data is unknown while cfg_out_valid is high");
    end
  end

  // Check the ports that must refuse transfers in reset, allowing the synchronizers three cycles to act.
  always @(posedge cfg_clk) begin
    if (((!cfg_rst_n && cfg_reset_cycles >= 3) || (!core_rst_n && core_reset_cycles_cfg >= 3)) &&
        cfg_in_ready !== 1'b0) begin
      fail("cfg_in_ready is not low while a domain is in reset");
    end
    if (!cfg_rst_n && cfg_reset_cycles >= 3 && cfg_out_valid !== 1'b0) begin
      fail("cfg_out_valid is not low during configuration reset");
    end
  end

  // watchdog
  longint watchdog_cycles = 200000;
  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d core cycles", cycle));
      finish_run();
    end
  end

  // run control

  string test_name = "latency";
  string case_root = "tests/cases";
  int seed = 1;

  task automatic finish_run();
    frontend.report();
    $display("bench: %0d checks, %0d failures, %0d core cycles", checks, failures, cycle);
    // Raise an error on failure as well, so that a simulator's exit code shows it.
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endtask

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Assert the core reset between edges and tell the scoreboard.
  task automatic assert_core_reset();
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    frontend.core_reset_asserted();
  endtask

  task automatic release_core_reset();
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    frontend.core_reset_released();
  endtask

  // Pulse the core reset for less than a core cycle, just after a configuration edge. The release is
  // kept 0.2 ns from a core edge, because the scoreboard counts the dropped samples from it.
  realtime core_edge_time = 0.0;
  always @(posedge clk_core) begin
    core_edge_time = $realtime;
  end

  task automatic pulse_core_reset();
    realtime to_edge;
    #0.05;
    core_rst_n = 1'b0;
    frontend.core_reset_asserted();
    to_edge = core_edge_time + core_period - $realtime;
    #(to_edge > 0.3 ? to_edge - 0.2 : to_edge + 0.2);
    core_rst_n = 1'b1;
    frontend.core_reset_released();
  endtask

  task automatic assert_cfg_reset();
    #(cfg_period / 4.0);
    cfg_rst_n = 1'b0;
  endtask

  task automatic release_cfg_reset();
    #(cfg_period / 4.0);
    cfg_rst_n = 1'b1;
  endtask

  // Apply both resets from power-up and check the port state during them.
  task automatic bring_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    frontend.core_reset_asserted();
    cfg_cycles(8);
    check(fe_res_valid === 1'b0, "fe_res_valid is not low during reset");
    check(cfg_in_ready === 1'b0, "cfg_in_ready is not low during reset");
    check(cfg_out_valid === 1'b0, "cfg_out_valid is not low during reset");
    release_cfg_reset();
    core_cycles(5);
    release_core_reset();
    cfg_cycles(8);
    host.read_expect(TOP_ID, ID_VALUE);
    $display("bench: out of reset at core cycle %0d", cycle);
  endtask

  // register helpers

  task automatic wait_idle(output longint done_cycle, input longint limit_cycles = 400000);
    logic [31:0] status;
    longint start;
    start = cycle;
    status = 32'h1;
    while (status[STAT_BUSY] === 1'b1 || $isunknown(status[STAT_BUSY])) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("estimator still busy after %0d cycles", limit_cycles));
        break;
      end
      host.read_ok(EST_STATUS, status);
    end
    done_cycle = cycle;
    check(status[STAT_ERROR] === 1'b0, $sformatf("estimator STATUS shows an error (%08h)", status));
  endtask

  // Write every slot of the chains in the mask, then LOAD_TAPS, and wait for the commits.
  task automatic load_taps(input tap_set_t taps [CHAINS], input logic [3:0] mask);
    longint done_cycle;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!mask[chain]) begin
        continue;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        host.write_ok(EST_TAP + 12'(16 * chain + slot), tap_word(taps[chain][slot]));
        host.write_ok(EST_TAP_I + 12'(16 * chain + slot), tap_i_word(taps[chain][slot]));
        host.write_ok(EST_TAP_Q + 12'(16 * chain + slot), tap_q_word(taps[chain][slot]));
      end
      frontend.load_pending(chain, taps[chain]);
    end
    host.write_ok(EST_CONTROL, (32'(mask) << 4) | (32'd1 << CTRL_LOAD_TAPS));
    wait_idle(done_cycle);
    frontend.wait_samples(3);
    frontend.wait_cycles(2 * LATENCY_LIMIT);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mask[chain]) begin
        check_commit(chain);
      end
    end
    check_loaded_count(taps, mask);
    $display("bench: taps loaded on chains %b at core cycle %0d", mask, cycle);
  endtask

  // Check the estimator's count of taps found against the valid slots of every loaded chain.
  task automatic check_loaded_count(input tap_set_t taps [CHAINS], input logic [3:0] mask);
    logic [31:0] status;
    host.read_ok(EST_STATUS, status);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int valid_taps;
      if (!mask[chain]) begin
        continue;
      end
      valid_taps = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        valid_taps += taps[chain][slot].valid;
      end
      check(int'(status[8 + 5 * chain +: 5]) == valid_taps,
            $sformatf("STATUS shows %0d taps found on chain %0d after LOAD_TAPS of %0d", status[8 + 5 * chain +: 5],
                      chain, valid_taps));
    end
  endtask

  // Check that the residuals switched to the new taps at the lane's COMMIT_SAMPLE, and the lane's tap count.
  task automatic check_commit(input int chain);
    logic [31:0] commit_sample;
    logic [31:0] status;
    int valid_taps;
    int unsigned switches;
    switches = frontend.switches_seen[chain];
    frontend.check_committed(chain);
    host.read_ok(lane_address(chain, LANE_COMMIT_SAMPLE), commit_sample);
    if (switches > 0) begin
      check(commit_sample == frontend.switch_sample[chain],
            $sformatf("lane %0d COMMIT_SAMPLE is %0d, its residuals switched taps at sample %0d", chain, commit_sample,
                      frontend.switch_sample[chain]));
    end
    valid_taps = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      valid_taps += frontend.taps_current[chain][slot].valid;
    end
    host.read_ok(lane_address(chain, LANE_STATUS), status);
    check(int'(status[8:4]) == valid_taps, $sformatf("lane %0d STATUS shows %0d active taps, not %0d", chain,
                                                     status[8:4], valid_taps));
  endtask

  // Read one lane's active bank and compare it with the slots, each valid slot at its rank within its reference.
  task automatic check_lane_bank(input int chain, input tap_set_t slots);
    int rank [REFS];
    tap_t expected [REFS][7];
    for (int reference = 0; reference < REFS; reference++) begin
      rank[reference] = 0;
      for (int entry = 0; entry < 7; entry++) begin
        expected[reference][entry] = '0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot].valid) begin
        expected[slots[slot].ref_index][rank[slots[slot].ref_index]] = slots[slot];
        rank[slots[slot].ref_index]++;
      end
    end
    for (int entry = 0; entry < 28; entry++) begin
      tap_t tap;
      logic [31:0] word;
      logic [31:0] word_i;
      logic [31:0] word_q;
      host.read_ok(lane_address(chain, LANE_TAP + 8'(entry)), word);
      host.read_ok(lane_address(chain, LANE_TAP_I + 8'(entry)), word_i);
      host.read_ok(lane_address(chain, LANE_TAP_Q + 8'(entry)), word_q);
      tap = expected[entry / 7][entry % 7];
      check(word === {tap.valid, tap.delay, 23'd0} && word_i === tap_i_word(tap) && word_q === tap_q_word(tap),
            $sformatf("lane %0d entry %0d reads %08h %08h %08h, expected %08h %08h %08h", chain, entry, word, word_i,
                      word_q, {tap.valid, tap.delay, 23'd0}, tap_i_word(tap), tap_q_word(tap)));
    end
  endtask

  task automatic read_taps(input int chain, output tap_set_t taps);
    logic [31:0] word;
    logic [31:0] word_i;
    logic [31:0] word_q;
    for (int slot = 0; slot < SLOTS; slot++) begin
      host.read_ok(EST_TAP + 12'(16 * chain + slot), word);
      host.read_ok(EST_TAP_I + 12'(16 * chain + slot), word_i);
      host.read_ok(EST_TAP_Q + 12'(16 * chain + slot), word_q);
      taps[slot] = tap_from_words(word, word_i, word_q);
    end
  endtask

  // tap sets

  function automatic logic [17:0] random_tap(int magnitude);
    return 18'($urandom_range(2 * magnitude) - magnitude);
  endfunction

  // Seven taps on one reference and delays 0, 1 and 2 on every chain; chain 3 has gains large enough to saturate.
  function automatic void latency_taps(output tap_set_t taps [CHAINS]);
    int delays [SLOTS];
    int references [SLOTS];
    delays = '{0, 1, 2, 3, 17, 128, 255, 0, 1, 2, 40, 0, 1, 9, 2, 200};
    references = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 3, 3};
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        taps[chain][slot].valid = 1'b1;
        taps[chain][slot].ref_index = 2'((references[slot] + chain) % REFS);
        taps[chain][slot].delay = 8'(delays[slot]);
        taps[chain][slot].h_i = random_tap(chain == 3 ? 131071 : 6000);
        taps[chain][slot].h_q = random_tap(chain == 3 ? 131071 : 6000);
      end
    end
  endfunction

  // Seven taps on each of two references and one on each of the others. The second set swaps the
  // crowded references, so the two loads fill all 28 entries of every lane.
  function automatic void crowded_taps(output tap_set_t taps [CHAINS], input bit second);
    int delays [7];
    int crowded [2];
    int others [2];
    delays = '{0, 1, 2, 53, 90, 169, 230};
    for (int chain = 0; chain < CHAINS; chain++) begin
      crowded = second ? '{chain, chain + 2} : '{chain + 1, chain + 3};
      others = second ? '{chain + 1, chain + 3} : '{chain, chain + 2};
      for (int slot = 0; slot < SLOTS; slot++) begin
        int group;
        int rank;
        group = slot / 7;
        rank = slot % 7;
        taps[chain][slot].valid = 1'b1;
        if (group < 2) begin
          taps[chain][slot].ref_index = 2'(crowded[group] % REFS);
          taps[chain][slot].delay = 8'(second ? 255 - delays[rank] : delays[rank]);
        end else begin
          taps[chain][slot].ref_index = 2'(others[rank] % REFS);
          taps[chain][slot].delay = 8'(7 + 100 * rank);
        end
        taps[chain][slot].h_i = random_tap(6000);
        taps[chain][slot].h_q = random_tap(6000);
      end
    end
  endfunction

  // Sixteen taps a chain at distinct delays, at most seven on a reference.
  function automatic void sparse_taps(output tap_set_t taps [CHAINS], input int magnitude);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        taps[chain][slot].valid = 1'b1;
        taps[chain][slot].ref_index = 2'((slot + chain) % REFS);
        taps[chain][slot].delay = 8'(3 + 15 * slot + chain);
        taps[chain][slot].h_i = random_tap(magnitude);
        taps[chain][slot].h_q = random_tap(magnitude);
      end
    end
  endfunction

  // One tap a chain in slot 0, so that every partial count of a chain's valid slots is odd.
  function automatic void single_taps(output tap_set_t taps [CHAINS], input int magnitude);
    empty_taps(taps);
    for (int chain = 0; chain < CHAINS; chain++) begin
      taps[chain][0].valid = 1'b1;
      taps[chain][0].ref_index = 2'((chain + 1) % REFS);
      taps[chain][0].delay = 8'(5 + 7 * chain);
      taps[chain][0].h_i = random_tap(magnitude);
      taps[chain][0].h_q = random_tap(magnitude);
    end
  endfunction

  function automatic void empty_taps(output tap_set_t taps [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        taps[chain][slot] = '0;
      end
    end
  endfunction

  // Read a register image of the TAP, TAP_I and TAP_Q registers (192 words).
  function automatic bit read_tap_image(string path, output tap_set_t taps [CHAINS]);
    logic [31:0] image [192];
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("model case file %s is missing", path));
      empty_taps(taps);
      return 0;
    end
    $fclose(handle);
    $readmemh(path, image);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        taps[chain][slot] = tap_from_words(image[16 * chain + slot], image[64 + 16 * chain + slot],
                                           image[128 + 16 * chain + slot]);
      end
    end
    return 1;
  endfunction

  // Start echo traffic through the given channel and wait until the history is full.
  task automatic start_echo(input tap_set_t channel [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      frontend.set_echo(chain, channel[chain]);
    end
    frontend.source = SOURCE_ECHO;
    frontend.running = 1;
    frontend.wait_samples(HISTORY + 8);
  endtask

  // model cases

  logic [31:0] params [PARAM_WORDS];
  tap_set_t case_taps [CHAINS];
  tap_set_t expected_taps [CHAINS];
  logic [31:0] expected_correlation [CHAINS * 1024];
  string case_folder;

  // Open a model case: its parameters, its stimulus and its tap images.
  function automatic bit open_case(string name);
    case_folder = {case_root, "/", name};
    $display("bench: model case %s", case_folder);
    if (!frontend.file_exists({case_folder, "/params.hex"})) begin
      fail($sformatf("model case %s has no params.hex", case_folder));
      return 0;
    end
    $readmemh({case_folder, "/params.hex"}, params);
    if (!frontend.load_case(case_folder, int'(params[P_SAMPLES]))) begin
      return 0;
    end
    frontend.case_loop = params[P_LOOP][0];
    frontend.case_next_select = 0;
    if (frontend.file_exists({case_folder, "/taps.hex"})) begin
      void'(read_tap_image({case_folder, "/taps.hex"}, case_taps));
    end
    if (frontend.file_exists({case_folder, "/expect_taps.hex"})) begin
      void'(read_tap_image({case_folder, "/expect_taps.hex"}, expected_taps));
    end
    if (frontend.file_exists({case_folder, "/corr.hex"})) begin
      $readmemh({case_folder, "/corr.hex"}, expected_correlation);
    end
    return 1;
  endfunction

  // Write the case's estimator settings.
  task automatic program_case();
    host.write_ok(EST_PEAK_FLOOR, params[P_PEAK_FLOOR]);
    host.write_ok(EST_SCHUR_FLOOR, params[P_SCHUR_FLOOR]);
    host.write_ok(EST_ENERGY_FLOOR, params[P_ENERGY_FLOOR]);
    host.write_ok(EST_MAX_TAPS, params[P_MAX_TAPS]);
    host.write_ok(EST_LAMBDA, params[P_LAMBDA]);
    host.write_ok(EST_INIT_P, params[P_INIT_P]);
  endtask

  // Send the case's stimulus and its preroll.
  task automatic start_case();
    frontend.source = SOURCE_CASE;
    frontend.running = 1;
    frontend.wait_samples(int'(params[P_PREROLL]));
  endtask

  function automatic logic [31:0] command(int bit_index);
    return (32'(params[P_CHAIN_MASK][3:0]) << 4) | (32'd1 << bit_index);
  endfunction

  task automatic check_exponents();
    logic [31:0] status;
    for (int chain = 0; chain < CHAINS; chain++) begin
      host.read_ok(lane_address(chain, LANE_STATUS), status);
      check(status[3:0] == params[P_EXPONENT + chain][3:0],
            $sformatf("lane %0d block exponent %0d, model case has %0d", chain, status[3:0],
                      params[P_EXPONENT + chain]));
    end
  endtask

  task automatic check_taps_found();
    logic [31:0] status;
    host.read_ok(EST_STATUS, status);
    check(status[27:8] == params[P_TAPS_FOUND][19:0],
          $sformatf("STATUS taps found %05h, model case has %05h", status[27:8], params[P_TAPS_FOUND][19:0]));
    for (int chain = 0; chain < CHAINS; chain++) begin
      check(!params[P_CHAIN_MASK][chain] || status[4 + chain],
            $sformatf("STATUS does not show chain %0d pursuit done", chain));
    end
  endtask

  // Compare the slots of every chain, exactly or within a tolerance in LSB.
  task automatic check_slots(input tap_set_t expected [CHAINS], input int tolerance);
    tap_set_t taps;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int worst;
      read_taps(chain, taps);
      worst = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        int error_i;
        int error_q;
        check(taps[slot].valid == expected[chain][slot].valid && taps[slot].delay == expected[chain][slot].delay &&
              taps[slot].ref_index == expected[chain][slot].ref_index,
              $sformatf("chain %0d slot %0d holds %0d/%0d/%0d, model case has %0d/%0d/%0d (valid/reference/delay)",
                        chain, slot, taps[slot].valid, taps[slot].ref_index, taps[slot].delay,
                        expected[chain][slot].valid, expected[chain][slot].ref_index, expected[chain][slot].delay));
        error_i = int'(signed'(taps[slot].h_i)) - int'(signed'(expected[chain][slot].h_i));
        error_q = int'(signed'(taps[slot].h_q)) - int'(signed'(expected[chain][slot].h_q));
        error_i = error_i < 0 ? -error_i : error_i;
        error_q = error_q < 0 ? -error_q : error_q;
        worst = error_i > worst ? error_i : worst;
        worst = error_q > worst ? error_q : worst;
      end
      $display("bench: chain %0d largest tap error %0d LSB (tolerance %0d)", chain, worst, tolerance);
      check(worst <= tolerance, $sformatf("chain %0d tap error %0d LSB exceeds %0d", chain, worst, tolerance));
    end
  endtask

  function automatic int pass_cycles_expected(int correlators);
    int sub_passes;
    int total;
    sub_passes = (1024 + correlators - 1) / correlators;
    total = 512 * sub_passes;
    for (int sub_pass = 0; sub_pass < sub_passes; sub_pass++) begin
      int low;
      int high;
      low = (sub_pass * correlators) / 4;
      high = (sub_pass * correlators + correlators - 1) / 4;
      high = high > 255 ? 255 : high;
      total += (high != low) ? 1 : 0;
    end
    return total;
  endfunction

  // Stretch a cycle count set for four correlators by this build's longer pass. Counts are never shortened.
  function automatic longint pass_scaled(longint cycles);
    longint pass;
    pass = pass_cycles_expected(ec_pkg::NUM_CORRELATORS);
    return pass > PASS_CYCLES_FOUR ? cycles * pass / PASS_CYCLES_FOUR : cycles;
  endfunction

  // Measure one correlation pass from the end of its capture, seen in the top's STATUS, to busy low.
  task automatic measure_pass(input longint capture_cycle, input longint done_cycle);
    logic [31:0] pass_register;
    logic [31:0] correlator_register;
    longint measured;
    int expected;
    host.read_ok(TOP_CORRELATORS, correlator_register);
    check(correlator_register[3:0] == ec_pkg::NUM_CORRELATORS,
          $sformatf("CORRELATORS reads %0d, the package has %0d", correlator_register[3:0], ec_pkg::NUM_CORRELATORS));
    expected = pass_cycles_expected(ec_pkg::NUM_CORRELATORS);
    measured = done_cycle - capture_cycle;
    host.read_ok(EST_PASS_CYCLES, pass_register);
    $display("bench: pass measured as %0d cycles, PASS_CYCLES %0d, expected %0d", measured, pass_register, expected);
    check(pass_register == expected, $sformatf("PASS_CYCLES is %0d, expected %0d", pass_register, expected));
    check(pass_register <= measured, "PASS_CYCLES exceeds the measured pass");
    check(measured - longint'(pass_register) <= 500, "the measured pass exceeds PASS_CYCLES by over 500 cycles");
    figure("corr_pass_cycles", measured);
    figure("correlators", ec_pkg::NUM_CORRELATORS);
  endtask

  // Start a pass and return the start of the last STATUS read before the capture showed complete, and the
  // cycle at which the estimator showed idle. Both bounds lie outside the pass, so the measurement never
  // comes out short.
  task automatic run_pass(input logic [31:0] control, output longint capture_cycle, output longint done_cycle);
    logic [31:0] status;
    longint read_start;
    longint start;
    host.write_ok(EST_CONTROL, control);
    start = cycle;
    capture_cycle = cycle;
    status = '0;
    while (status[1] !== 1'b1 && cycle - start < 20000) begin
      capture_cycle = cycle;
      host.read_ok(TOP_STATUS, status);
    end
    check(status[1] === 1'b1, "the top's STATUS never showed a capture");
    wait_idle(done_cycle, pass_scaled(400000));
  endtask

  // Read the correlation buffers at the start and around the model's four largest peaks of every chain.
  task automatic check_correlation();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int peaks [4];
      longint metrics [4];
      for (int rank = 0; rank < 4; rank++) begin
        peaks[rank] = 0;
        metrics[rank] = -1;
      end
      for (int candidate = 0; candidate < 1024; candidate++) begin
        logic [31:0] word;
        longint metric;
        word = expected_correlation[1024 * chain + candidate];
        metric = longint'(signed'(word[15:0])) * longint'(signed'(word[15:0])) +
                 longint'(signed'(word[31:16])) * longint'(signed'(word[31:16]));
        for (int rank = 0; rank < 4; rank++) begin
          if (metric > metrics[rank]) begin
            for (int lower = 3; lower > rank; lower--) begin
              metrics[lower] = metrics[lower - 1];
              peaks[lower] = peaks[lower - 1];
            end
            metrics[rank] = metric;
            peaks[rank] = candidate;
            break;
          end
        end
      end
      read_correlation(chain, 0, 24);
      for (int rank = 0; rank < 4; rank++) begin
        read_correlation(chain, (peaks[rank] + 1022) % 1024, 5);
      end
    end
  endtask

  task automatic read_correlation(input int chain, input int first, input int count);
    logic [31:0] word;
    host.write_ok(lane_address(chain, LANE_CORR_INDEX), 32'(first));
    for (int step = 0; step < count; step++) begin
      int candidate;
      candidate = (first + step) % 1024;
      host.read_ok(lane_address(chain, LANE_CORR_DATA), word);
      check(word === expected_correlation[1024 * chain + candidate],
            $sformatf("lane %0d candidate %0d reads %08h, model case has %08h", chain, candidate, word,
                      expected_correlation[1024 * chain + candidate]));
    end
  endtask

  // Run a command that ends with busy low; returns the cycle it was sent and the cycle busy was seen low.
  task automatic run_command(input logic [31:0] control, input longint limit, output longint sent_cycle,
                             output longint done_cycle);
    sent_cycle = cycle;
    host.write_ok(EST_CONTROL, control);
    wait_idle(done_cycle, limit);
  endtask

  // lane exponents during each pass

  logic [31:0] pass_exponents [12];

  // Run an acquisition and, where the case lists them, read every lane's block exponent once in each pass.
  // A recompute between passes can go wrong without changing the taps or the final exponents, and the
  // exponent that the next pass uses shows it. Every iteration that goes on to another pass adds a tap to
  // some chain, and its residual sweeps end well within 40,000 cycles of the last tap, so the sequencer
  // is busy with the pass from then on.
  task automatic run_acquisition(input logic [31:0] control, input longint limit, output longint sent_cycle,
                                 output longint done_cycle);
    string path;
    logic [31:0] status;
    logic [31:0] top_status;
    logic [31:0] lane_status;
    logic [19:0] found;
    longint start;
    longint last_change;
    int row;
    int passes;
    int expected_passes;
    bit armed;
    path = {case_folder, "/pass_exponents.hex"};
    if (!frontend.file_exists(path)) begin
      run_command(control, limit, sent_cycle, done_cycle);
      return;
    end
    $readmemh(path, pass_exponents);
    row = 4 * ((ec_pkg::NUM_CORRELATORS > 4 ? 4 : ec_pkg::NUM_CORRELATORS) - 2);
    expected_passes = int'(pass_exponents[row][31:28]);

    // poll the estimator, and the sequencer once the taps found have held for 40,000 cycles
    sent_cycle = cycle;
    host.write_ok(EST_CONTROL, control);
    start = cycle;
    last_change = cycle;
    armed = 1;
    passes = 0;
    status = 32'h1;
    found = '0;
    while (status[STAT_BUSY] === 1'b1 || $isunknown(status[STAT_BUSY])) begin
      if (cycle - start > limit) begin
        fail($sformatf("estimator still busy after %0d cycles", limit));
        break;
      end
      host.read_ok(EST_STATUS, status);
      if (status[27:8] !== found) begin
        found = status[27:8];
        last_change = cycle;
        armed = 1;
      end
      if (armed && status[STAT_BUSY] === 1'b1 && cycle - last_change > 40000) begin
        host.read_ok(TOP_STATUS, top_status);
        if (top_status[0] === 1'b1) begin
          armed = 0;
          passes++;
          check(passes <= expected_passes, $sformatf("pass %0d seen, the case has %0d", passes, expected_passes));
          for (int chain = 0; chain < CHAINS && passes <= expected_passes; chain++) begin
            logic [3:0] expected;
            expected = pass_exponents[row + chain][4 * (passes - 1) +: 4];
            host.read_ok(lane_address(chain, LANE_STATUS), lane_status);
            check(lane_status[3:0] == expected,
                  $sformatf("lane %0d block exponent %0d during pass %0d, model case has %0d", chain,
                            lane_status[3:0], passes, expected));
          end
        end
      end
    end
    done_cycle = cycle;
    check(status[STAT_ERROR] === 1'b0, $sformatf("estimator STATUS shows an error (%08h)", status));
    check(passes == expected_passes, $sformatf("lane exponents read in %0d passes, the case has %0d", passes,
                                               expected_passes));
    $display("bench: every lane's block exponent read in %0d passes", passes);
  endtask

  // Run one acquisition of a model case and compare everything the registers show.
  task automatic acquire_case(input string name, output longint measured);
    logic [31:0] acq_register;
    longint sent_cycle;
    longint done_cycle;
    measured = 0;
    if (!open_case(name)) begin
      return;
    end
    program_case();
    start_case();

    // The residuals must switch to the acquired taps when each chain commits. A chain whose taps do not
    // change shows no switch, so it is left out.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (params[P_CHAIN_MASK][chain] && expected_taps[chain] != frontend.taps_current[chain]) begin
        frontend.load_pending(chain, expected_taps[chain]);
      end
    end
    run_acquisition(command(CTRL_START_ACQ), pass_scaled(2800000), sent_cycle, done_cycle);
    measured = done_cycle - sent_cycle;
    host.read_ok(EST_ACQ_CYCLES, acq_register);
    $display("bench: acquisition of %s measured as %0d cycles, ACQ_CYCLES %0d", name, measured, acq_register);
    check(acq_register <= measured, "ACQ_CYCLES exceeds the measured acquisition");
    check(measured - longint'(acq_register) <= 500, "the measured acquisition exceeds ACQ_CYCLES by over 500 cycles");

    // The case's cycle limit is the requirement's, which is stated for four correlators.
    if (ec_pkg::NUM_CORRELATORS == ACQUISITION_LIMIT_CORRELATORS) begin
      check(acq_register <= params[P_CYCLE_LIMIT], $sformatf("ACQ_CYCLES %0d exceeds the case limit %0d",
                                                            acq_register, params[P_CYCLE_LIMIT]));
    end
    check_taps_found();
    check_slots(expected_taps, 0);
    check_exponents();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (params[P_CHAIN_MASK][chain]) begin
        check_commit(chain);
      end
    end
  endtask

  // tracking observation
  logic [31:0] last_commit [CHAINS];
  logic [31:0] first_updates [CHAINS];
  int unsigned commits_seen [CHAINS];
  bit rls_commit_seen [CHAINS];
  longint longest_commit_gap;
  longint chain_commit_gap [CHAINS];
  logic [3:0] tracked_mask;
  bit read_keys = 0;
  int unsigned key_reads = 0;
  tap_set_t key_image [CHAINS];

  // Start tracking the chains in the mask and note each lane's last commit, which came from LOAD_TAPS.
  task automatic start_tracking(input logic [3:0] mask);
    logic [31:0] status;
    tracked_mask = mask;
    for (int chain = 0; chain < CHAINS; chain++) begin
      host.read_ok(lane_address(chain, LANE_COMMIT_SAMPLE), last_commit[chain]);
      host.read_ok(EST_RLS_UPDATES + 12'(chain), first_updates[chain]);
      commits_seen[chain] = 0;
      rls_commit_seen[chain] = 0;
      chain_commit_gap[chain] = 0;
    end
    longest_commit_gap = 0;
    host.write_ok(EST_CONTROL, (32'(mask) << 4) | (32'd1 << CTRL_TRACK_EN));
    host.read_ok(EST_STATUS, status);
    check(status[STAT_TRACKING] === 1'b1, "STATUS does not show tracking");
  endtask

  // Read every tracked lane's COMMIT_SAMPLE once. Each RLS update commits its taps and the live
  // traffic has no pause, so eight times the spacing of two commits of one chain in samples is the
  // update interval that the canceller sees, exact to one sample period. A round of reads takes far
  // less than one update, so no commit is missed.
  task automatic poll_commits();
    logic [31:0] commit_sample;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!tracked_mask[chain]) begin
        continue;
      end
      host.read_ok(lane_address(chain, LANE_COMMIT_SAMPLE), commit_sample);
      if (commit_sample != last_commit[chain]) begin
        if (rls_commit_seen[chain]) begin
          longint gap;
          gap = SAMPLE_CYCLES * longint'(commit_sample - last_commit[chain]);
          longest_commit_gap = gap > longest_commit_gap ? gap : longest_commit_gap;
          chain_commit_gap[chain] = gap > chain_commit_gap[chain] ? gap : chain_commit_gap[chain];
        end
        rls_commit_seen[chain] = 1;
        commits_seen[chain]++;
        last_commit[chain] = commit_sample;
      end
    end
    if (read_keys) begin
      read_key();
    end
  endtask

  // Read one slot key a round, every chain in turn. A host read of the support lists takes the macro ahead of the
  // update, which resumes in the very next cycle, so a macro clocked on the falling edge hands the host the update's
  // word. This is the only place where the zero-delay bench can see a support macro's clock edge.
  task automatic read_key();
    int chain;
    int slot;
    logic [31:0] word;
    chain = key_reads % CHAINS;
    slot = (key_reads / CHAINS) % SLOTS;
    key_reads++;
    if (!tracked_mask[chain]) begin
      return;
    end
    host.read_ok(EST_TAP + 12'(16 * chain + slot), word);
    check(word === tap_word(key_image[chain][slot]),
          $sformatf("chain %0d slot %0d key reads %08h while tracking, %08h was loaded", chain, slot, word,
                    tap_word(key_image[chain][slot])));
  endtask

  // Poll the commits until every tracked chain has made the given number of further updates.
  task automatic track_updates(input int target, input longint limit);
    int unsigned start_commits [CHAINS];
    longint start;
    bit done;
    start_commits = commits_seen;
    start = cycle;
    done = 0;
    while (!done && cycle - start < limit) begin
      poll_commits();
      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        done &= !tracked_mask[chain] || commits_seen[chain] - start_commits[chain] >= target;
      end
    end
    $display("bench: %0d or more RLS updates a chain in %0d cycles, longest commit spacing so far %0d cycles",
             target, cycle - start, longest_commit_gap);
    check(done, $sformatf("not every chain made %0d RLS updates within %0d cycles", target, limit));
  endtask

  // Clear TRACK_EN, wait until the update in progress has ended, and hold the commits seen against the
  // update counters and RLS_MAX_INTERVAL. The sticky bits are read before the CONTROL write clears them.
  task automatic stop_tracking(output longint interval);
    logic [31:0] status;
    logic [31:0] updates;
    logic [31:0] register_interval;
    longint start;
    host.read_ok(EST_STATUS, status);
    check(status[STAT_SKIPPED] === 1'b0, "an RLS update was skipped");
    check(status[STAT_SATURATED] === 1'b0, "an RLS update saturated");
    host.write_ok(EST_CONTROL, 32'(tracked_mask) << 4);
    start = cycle;
    status = 32'h2;
    while (status[STAT_TRACKING] !== 1'b0 && cycle - start < 20000) begin
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_TRACKING] === 1'b0, "tracking did not stop");
    check(status[STAT_SKIPPED] === 1'b0, "the last RLS update was skipped");
    check(status[STAT_SATURATED] === 1'b0, "the last RLS update saturated");

    // count the commits against the updates
    poll_commits();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!tracked_mask[chain]) begin
        continue;
      end
      $display("bench: chain %0d RLS interval %0d cycles from commit spacing", chain, chain_commit_gap[chain]);
      host.read_ok(EST_RLS_UPDATES + 12'(chain), updates);
      check(updates - first_updates[chain] == commits_seen[chain],
            $sformatf("chain %0d made %0d RLS updates, its lane saw %0d commits", chain,
                      updates - first_updates[chain], commits_seen[chain]));
    end

    // The register counts from update starts and the commits from samples, so the two may differ by
    // the capture's wait for a sample boundary and by the commit landing on sample a+1 or a+2.
    host.read_ok(EST_RLS_MAX_INTERVAL, register_interval);
    $display("bench: RLS interval %0d cycles from commit spacing, RLS_MAX_INTERVAL %0d", longest_commit_gap,
             register_interval);
    check(longest_commit_gap > 0, "no two RLS commits of one chain were seen");
    check(register_interval + 2 * SAMPLE_CYCLES >= longest_commit_gap &&
          longest_commit_gap + 2 * SAMPLE_CYCLES >= register_interval,
          $sformatf("RLS_MAX_INTERVAL %0d and the commit spacing %0d differ by more than two sample periods",
                    register_interval, longest_commit_gap));
    interval = longest_commit_gap > longint'(register_interval) ? longest_commit_gap : longint'(register_interval);
    check(interval <= params[P_CYCLE_LIMIT], $sformatf("RLS interval %0d exceeds %0d", interval,
                                                      params[P_CYCLE_LIMIT]));
  endtask

  // tracking with the cancel enable low

  localparam int DISABLED_CHAIN = 2;
  localparam int DISABLED_UPDATES = 3;
  localparam int DISABLED_RETURN_UPDATES = 12;
  localparam int DISABLED_TOLERANCE = 150;

  // Six taps on chain 2, two of them on reference 3 at delays 0 and 255.
  function automatic void disabled_lane_taps(output tap_set_t taps [CHAINS]);
    int delays [6];
    int references [6];
    delays = '{4, 37, 0, 150, 9, 255};
    references = '{0, 0, 1, 2, 3, 3};
    empty_taps(taps);
    for (int slot = 0; slot < 6; slot++) begin
      taps[DISABLED_CHAIN][slot].valid = 1'b1;
      taps[DISABLED_CHAIN][slot].ref_index = 2'(references[slot]);
      taps[DISABLED_CHAIN][slot].delay = 8'(delays[slot]);
      taps[DISABLED_CHAIN][slot].h_i = random_tap(4000);
      taps[DISABLED_CHAIN][slot].h_q = random_tap(4000);
    end
  endfunction

  // Compare the valid slots of one chain, and their lane entries, with the loaded taps and return the largest
  // move in LSB.
  task automatic tap_moves(input int chain, input tap_set_t loaded, output int largest);
    int rank [REFS];
    largest = 0;
    for (int reference = 0; reference < REFS; reference++) begin
      rank[reference] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [31:0] words [5];
      int entry;
      if (!loaded[slot].valid) begin
        continue;
      end
      entry = 7 * int'(loaded[slot].ref_index) + rank[loaded[slot].ref_index];
      rank[loaded[slot].ref_index]++;
      host.read_ok(EST_TAP + 12'(16 * chain + slot), words[0]);
      host.read_ok(EST_TAP_I + 12'(16 * chain + slot), words[1]);
      host.read_ok(EST_TAP_Q + 12'(16 * chain + slot), words[2]);
      host.read_ok(lane_address(chain, LANE_TAP_I + 8'(entry)), words[3]);
      host.read_ok(lane_address(chain, LANE_TAP_Q + 8'(entry)), words[4]);
      check(words[0] === tap_word(loaded[slot]), $sformatf("chain %0d slot %0d key reads %08h, %08h was loaded", chain,
                                                          slot, words[0], tap_word(loaded[slot])));
      for (int part = 1; part < 5; part++) begin
        int move;
        move = int'(signed'(words[part])) - int'(signed'(part % 2 == 1 ? tap_i_word(loaded[slot]) :
                                                                         tap_q_word(loaded[slot])));
        move = move < 0 ? -move : move;
        largest = move > largest ? move : largest;
      end
      $display("bench: chain %0d slot %0d h %0d %0d loaded, slot reads %0d %0d, lane entry %0d reads %0d %0d", chain,
               slot, signed'(loaded[slot].h_i), signed'(loaded[slot].h_q), signed'(words[1]), signed'(words[2]),
               entry, signed'(words[3]), signed'(words[4]));
    end
  endtask

  // Track chain 2 for the given number of updates, then clear TRACK_EN and wait until the update in progress
  // has committed.
  task automatic track_disabled_chain(input int count);
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] updates;
    longint start;
    host.read_ok(EST_RLS_UPDATES + 12'(DISABLED_CHAIN), first);
    host.write_ok(EST_CONTROL, (32'(1 << DISABLED_CHAIN) << 4) | (32'd1 << CTRL_TRACK_EN));
    start = cycle;
    updates = first;
    while (updates - first < count && cycle - start < 40000) begin
      host.read_ok(EST_RLS_UPDATES + 12'(DISABLED_CHAIN), updates);
    end
    check(updates - first >= count, $sformatf("chain %0d made %0d of %0d RLS updates with its cancel enable low",
                                              DISABLED_CHAIN, updates - first, count));
    host.write_ok(EST_CONTROL, 32'(1 << DISABLED_CHAIN) << 4);
    start = cycle;
    status = 32'h2;
    while (status[STAT_TRACKING] !== 1'b0 && cycle - start < 20000) begin
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_TRACKING] === 1'b0, "tracking did not stop");
    host.read_ok(EST_RLS_UPDATES + 12'(DISABLED_CHAIN), updates);
    $display("bench: chain %0d made %0d RLS updates with its cancel enable low, STATUS %08h", DISABLED_CHAIN,
             updates - first, status);
  endtask

  // Write the gains of the valid slots and load the chain again. The lane's cancel enable is low, so its
  // residuals do not change.
  task automatic reload_disabled_chain(input tap_set_t taps);
    longint sent_cycle;
    longint done_cycle;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (taps[slot].valid) begin
        host.write_ok(EST_TAP_I + 12'(16 * DISABLED_CHAIN + slot), tap_i_word(taps[slot]));
        host.write_ok(EST_TAP_Q + 12'(16 * DISABLED_CHAIN + slot), tap_q_word(taps[slot]));
      end
    end
    run_command((32'(1 << DISABLED_CHAIN) << 4) | (32'd1 << CTRL_LOAD_TAPS), 20000, sent_cycle, done_cycle);
  endtask

  // Write chain 2's cancel enable and tell the scoreboard first, because the write applies at a sample that the
  // crossing decides. With the enable low the residual is the receive word, which the empty tap set predicts.
  task automatic set_disabled_enable(input bit enable, input tap_set_t taps);
    tap_set_t empty [CHAINS];
    empty_taps(empty);
    frontend.load_pending(DISABLED_CHAIN, enable ? taps : empty[DISABLED_CHAIN]);
    host.write_ok(lane_address(DISABLED_CHAIN, LANE_CONTROL), 32'(enable));
    frontend.wait_samples(4);
    frontend.wait_cycles(2 * LATENCY_LIMIT);
    frontend.check_committed(DISABLED_CHAIN);
  endtask

  // Track chain 2 with its lane's cancel enable low. The chain receives the exact echo of its loaded taps, so
  // the residual against them is zero in every sample, and every update must leave the taps exactly as loaded,
  // because the tap step q e / gamma is zero whatever its rounding. The lane then cancels to zero again. A slot
  // loaded a few hundred LSB off must then be pulled back with the enable low, which shows that the updates
  // go on.
  task automatic track_disabled_lane();
    tap_set_t taps [CHAINS];
    tap_set_t offset;
    int largest;
    $display("bench: tracking chain %0d with its cancel enable low", DISABLED_CHAIN);
    disabled_lane_taps(taps);
    frontend.noise = 0;
    start_echo(taps);
    load_taps(taps, 4'(1 << DISABLED_CHAIN));

    // The slots and the lane's entries must read as loaded after a few updates, and the residuals be zero.
    set_disabled_enable(0, taps[DISABLED_CHAIN]);
    track_disabled_chain(DISABLED_UPDATES);
    tap_moves(DISABLED_CHAIN, taps[DISABLED_CHAIN], largest);
    $display("bench: largest tap move %0d LSB after tracking with the cancel enable low", largest);
    check(largest == 0, $sformatf("chain %0d taps moved by up to %0d LSB while its lane's cancel enable was low",
                                  DISABLED_CHAIN, largest));
    set_disabled_enable(1, taps[DISABLED_CHAIN]);
    frontend.wait_samples(16);

    // Load slot 1 off by 300 and -200 LSB, and track it back with the cancel enable low.
    set_disabled_enable(0, taps[DISABLED_CHAIN]);
    offset = taps[DISABLED_CHAIN];
    offset[1].h_i = offset[1].h_i + 18'd300;
    offset[1].h_q = offset[1].h_q - 18'd200;
    reload_disabled_chain(offset);
    track_disabled_chain(DISABLED_RETURN_UPDATES);
    tap_moves(DISABLED_CHAIN, taps[DISABLED_CHAIN], largest);
    $display("bench: largest tap error %0d LSB after tracking a slot loaded 300 LSB off", largest);
    check(largest <= DISABLED_TOLERANCE, $sformatf("chain %0d taps end %0d LSB from the echo, more than %0d",
                                                   DISABLED_CHAIN, largest, DISABLED_TOLERANCE));

    // Load the exact taps again and cancel.
    reload_disabled_chain(taps[DISABLED_CHAIN]);
    set_disabled_enable(1, taps[DISABLED_CHAIN]);
    frontend.noise = 4;
  endtask

  // tests

  task automatic test_latency();
    tap_set_t taps [CHAINS];

    // own taps, with gains on chain 3 that saturate the residual, and a host that stalls responses
    host.stall_percent = 30;
    latency_taps(taps);
    start_echo(taps);
    load_taps(taps, 4'hF);
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_lane_bank(chain, taps[chain]);
    end
    frontend.wait_samples(600);

    // Fill every entry of every lane's bank in two loads, checked by the residuals.
    for (int load = 0; load < 2; load++) begin
      tap_set_t crowded [CHAINS];
      crowded_taps(crowded, load == 1);
      load_taps(crowded, 4'hF);
      frontend.wait_samples(64);
    end

    // Load the case's taps on echo traffic, so that the switch shows, then zeros and the case.
    if (open_case("latency")) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        frontend.set_echo(chain, case_taps[chain]);
      end
      load_taps(case_taps, 4'hF);
      frontend.source = SOURCE_ZERO;
      frontend.wait_samples(int'(params[P_PREROLL]));
      frontend.source = SOURCE_CASE;
      frontend.wait_samples(int'(params[P_SAMPLES]));
      frontend.source = SOURCE_ZERO;
      frontend.pause();
      check(frontend.case_compared == params[P_SAMPLES],
            $sformatf("%0d of %0d case residuals were compared", frontend.case_compared, params[P_SAMPLES]));
    end
    frontend.pause();
    check(frontend.latency == LATENCY, $sformatf("latency is %0d cycles, the specification states %0d",
                                                 frontend.latency, LATENCY));
    figure("latency_cycles", frontend.latency);
  endtask

  task automatic test_correlation();
    longint capture_cycle;
    longint done_cycle;
    if (!open_case("correlation")) begin
      return;
    end
    start_case();
    run_pass(command(CTRL_START_PASS), capture_cycle, done_cycle);
    check_exponents();
    measure_pass(capture_cycle, done_cycle);
    check_correlation();
    frontend.pause();
  endtask

  task automatic test_tracking();
    longint interval;
    track_disabled_lane();
    if (!open_case("tracking")) begin
      return;
    end
    program_case();
    start_case();
    load_taps(case_taps, params[P_CHAIN_MASK][3:0]);

    // track until every chain has made the case's number of updates
    frontend.compare = 0;
    key_image = case_taps;
    read_keys = 1;
    start_tracking(params[P_CHAIN_MASK][3:0]);
    track_updates(int'(params[P_UPDATES]), 400000);
    read_keys = 0;
    $display("bench: %0d slot keys read while tracking", key_reads);
    stop_tracking(interval);
    check_slots(expected_taps, int'(params[P_TOLERANCE]));
    figure("rls_interval_cycles", interval);
    frontend.pause();
  endtask

  // Track chains 1 to 3 while chain 0 acquires one tap. The tracked chains must still be updated within the
  // limit. The acquisition samples its chain mask when it starts, so the tracked chains get their own mask
  // back in a second CONTROL write once the sequencer shows the capture.
  task automatic test_acquire_tracking();
    logic [31:0] status;
    logic [31:0] acq_register;
    logic [3:0] acquired;
    logic [3:0] tracked;
    longint start;
    longint interval;
    if (!open_case("tracking")) begin
      return;
    end
    program_case();
    start_case();
    load_taps(case_taps, params[P_CHAIN_MASK][3:0]);
    acquired = 4'b0001;
    tracked = params[P_CHAIN_MASK][3:0] & ~acquired;
    frontend.compare = 0;
    start_tracking(tracked);
    track_updates(3, 40000);

    // start the acquisition of chain 0
    host.write_ok(EST_MAX_TAPS, 32'd1);
    host.write_ok(EST_CONTROL, (32'(acquired) << 4) | (32'd1 << CTRL_START_ACQ) | (32'd1 << CTRL_TRACK_EN));
    start = cycle;
    status = '0;
    while (status[0] !== 1'b1 && cycle - start < 20000) begin
      poll_commits();
      host.read_ok(TOP_STATUS, status);
    end
    check(status[0] === 1'b1, "the sequencer never showed the acquisition's capture");
    host.write_ok(EST_CONTROL, (32'(tracked) << 4) | (32'd1 << CTRL_TRACK_EN));
    $display("bench: chain 0 acquiring from core cycle %0d, chains %b tracking", start, tracked);

    // wait for the acquisition, then for 3 more updates of every tracked chain
    status = 32'h1;
    while (status[STAT_BUSY] !== 1'b0 && cycle - start < pass_scaled(400000)) begin
      poll_commits();
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_BUSY] === 1'b0, "the acquisition of chain 0 did not end");
    check(status[STAT_ERROR] === 1'b0, $sformatf("estimator STATUS shows an error (%08h)", status));
    host.read_ok(EST_ACQ_CYCLES, acq_register);
    $display("bench: chain 0 acquired in %0d cycles (ACQ_CYCLES)", acq_register);
    track_updates(3, 40000);
    stop_tracking(interval);
    figure("rls_interval_acquiring_cycles", interval);
    frontend.pause();
  endtask

  // Read every lane's TAP, TAP_I and TAP_Q entries, which must all be 0 after power-up and after a core reset.
  task automatic check_lanes_clear(input string after);
    logic [7:0] fields [3];
    int nonzero;
    fields = '{LANE_TAP, LANE_TAP_I, LANE_TAP_Q};
    nonzero = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int field = 0; field < 3; field++) begin
        for (int entry = 0; entry < 28; entry++) begin
          logic [31:0] word;
          logic [11:0] address;
          address = lane_address(chain, fields[field] + 8'(entry));
          host.read_ok(address, word);
          if (word !== 32'd0) begin
            nonzero++;
            if (nonzero <= 8) begin
              fail($sformatf("lane register %03h reads %08h after %s, expected 0", address, word, after));
            end
          end
        end
      end
    end
    $display("bench: %0d lane tap words read after %s, %0d not zero", CHAINS * 3 * 28, after, nonzero);
    check(nonzero == 0, $sformatf("%0d lane tap words are not zero after %s", nonzero, after));
  endtask

  // Reset the core in live traffic and check that every lane's taps read 0 again.
  task automatic reset_clears_lanes(input string when);
    $display("bench: core reset %s", when);
    assert_core_reset();
    core_cycles(20);
    release_core_reset();
    check_lanes_clear({"a core reset ", when});
  endtask

  // Read the estimator's STATUS and check its ERROR bit, then clear it with a CONTROL write that starts nothing.
  task automatic expect_error(input bit expected, input string what);
    logic [31:0] status;
    host.read_ok(EST_STATUS, status);
    check(status[STAT_ERROR] === expected, $sformatf("ERROR is %b after %s", status[STAT_ERROR], what));
    host.write_ok(EST_CONTROL, 32'hF0);
  endtask

  // Wait for busy low without the error check of wait_idle.
  task automatic wait_not_busy(input longint limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    status = 32'h1;
    while (status[STAT_BUSY] !== 1'b0 && cycle - start < limit_cycles) begin
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_BUSY] === 1'b0, $sformatf("estimator still busy after %0d cycles", limit_cycles));
  endtask

  // The refusals of the estimator's registers and commands, and the lane's cancel enable, on live traffic with
  // the given taps loaded on every chain.
  task automatic check_register_rules(input tap_set_t loaded [CHAINS]);
    tap_set_t crowded;
    tap_set_t repeated;
    tap_set_t empty [CHAINS];
    logic [31:0] value;
    logic [31:0] commits [CHAINS];
    $display("bench: register rules");

    // MAX_TAPS outside 1 to 16 is ignored
    host.write_ok(EST_MAX_TAPS, 32'd0);
    expect_error(1, "MAX_TAPS 0");
    host.write_ok(EST_MAX_TAPS, 32'd17);
    expect_error(1, "MAX_TAPS 17");
    host.read_expect(EST_MAX_TAPS, 32'd16, 32'h1F);
    host.write_ok(EST_MAX_TAPS, 32'd5);
    expect_error(0, "MAX_TAPS 5");
    host.read_expect(EST_MAX_TAPS, 32'd5, 32'h1F);
    host.write_ok(EST_MAX_TAPS, 32'd16);

    // two commands in one write start neither
    host.write_ok(EST_CONTROL, 32'hF0 | (32'd1 << CTRL_START_PASS) | (32'd1 << CTRL_LOAD_TAPS));
    host.read_ok(EST_STATUS, value);
    check(value[STAT_BUSY] === 1'b0, "a CONTROL write with two commands started one");
    expect_error(1, "a CONTROL write with two commands");

    // LOAD_TAPS refuses eight slots on one reference and a repeated slot, and sends nothing
    crowded = loaded[0];
    repeated = loaded[0];
    for (int slot = 0; slot < 8; slot++) begin
      crowded[slot].ref_index = 2'd0;
      crowded[slot].delay = 8'(10 + slot);
    end
    repeated[1].ref_index = repeated[0].ref_index;
    repeated[1].delay = repeated[0].delay;
    for (int attempt = 0; attempt < 2; attempt++) begin
      for (int slot = 0; slot < 8; slot++) begin
        host.write_ok(EST_TAP + 12'(slot), tap_word(attempt == 0 ? crowded[slot] : repeated[slot]));
      end
      host.read_ok(lane_address(0, LANE_COMMIT_SAMPLE), commits[0]);
      host.write_ok(EST_CONTROL, 32'h10 | (32'd1 << CTRL_LOAD_TAPS));
      wait_not_busy(20000);
      expect_error(1, attempt == 0 ? "LOAD_TAPS with eight slots on one reference" : "LOAD_TAPS with a repeated slot");
      host.read_expect(lane_address(0, LANE_COMMIT_SAMPLE), commits[0]);
    end
    for (int slot = 0; slot < 8; slot++) begin
      host.write_ok(EST_TAP + 12'(slot), tap_word(loaded[0][slot]));
    end
    check_lane_bank(0, loaded[0]);

    // A tap write while LOAD_TAPS runs is ignored. The taps are the same, so the residuals do not change.
    host.write_ok(EST_CONTROL, 32'hF0 | (32'd1 << CTRL_LOAD_TAPS));
    host.write_ok(EST_TAP_I + 12'd17, tap_i_word(loaded[1][1]) ^ 32'h0000_0100);
    wait_not_busy(20000);
    expect_error(1, "a tap write while busy");
    host.read_expect(EST_TAP_I + 12'd17, tap_i_word(loaded[1][1]));

    // A command with no chain finishes without touching a lane.
    for (int chain = 0; chain < CHAINS; chain++) begin
      host.read_ok(lane_address(chain, LANE_COMMIT_SAMPLE), commits[chain]);
    end
    host.write_ok(EST_CONTROL, 32'd1 << CTRL_LOAD_TAPS);
    wait_not_busy(2000);
    expect_error(0, "LOAD_TAPS with CHAIN_MASK 0");
    for (int chain = 0; chain < CHAINS; chain++) begin
      host.read_expect(lane_address(chain, LANE_COMMIT_SAMPLE), commits[chain]);
    end

    // With cancel enable low the residual is the receive word, which the empty tap set predicts. The
    // scoreboard is told first, because the write applies at a sample that the crossing decides.
    empty_taps(empty);
    frontend.load_pending(1, empty[1]);
    host.write_ok(lane_address(1, LANE_CONTROL), 32'h0);
    frontend.wait_samples(4);
    frontend.wait_cycles(2 * LATENCY_LIMIT);
    frontend.check_committed(1);
    host.read_expect(lane_address(1, LANE_CONTROL), 32'h0);
    frontend.load_pending(1, loaded[1]);
    host.write_ok(lane_address(1, LANE_CONTROL), 32'h1);
    frontend.wait_samples(4);
    frontend.wait_cycles(2 * LATENCY_LIMIT);
    frontend.check_committed(1);
  endtask

  // The register bus carries the address, data and write bit of an access to one block to every block,
  // so a write elsewhere at a setting's offset must leave the estimator's setting alone.
  task automatic check_foreign_writes();
    logic [7:0] offsets [6];
    logic [31:0] settings [6];
    logic [31:0] foreign [6];
    logic [31:0] defaults [6];
    offsets = '{8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h09};
    settings = '{32'h0000_0123, 32'h0000_4567, 32'h0002_0000, 32'h0000_FE00, 32'd9, 32'h2000_0000};
    foreign = '{32'h0000_0ABC, 32'h0000_0DEF, 32'h0000_0100, 32'h0000_FF00, 32'd3, 32'h1000_0000};
    defaults = '{32'h0, 32'h0, 32'h0001_0000, 32'h0000_FF80, 32'd16, 32'h4000_0000};
    $display("bench: writes to the top at the estimator's setting offsets");
    for (int index = 0; index < 6; index++) begin
      host.write_ok({4'h5, offsets[index]}, settings[index]);
    end
    for (int index = 0; index < 6; index++) begin
      host.write_ok({4'h0, offsets[index]}, foreign[index]);
    end
    for (int index = 0; index < 6; index++) begin
      host.read_expect({4'h5, offsets[index]}, settings[index]);
      host.write_ok({4'h5, offsets[index]}, defaults[index]);
    end
  endtask

  task automatic test_resets();
    tap_set_t channel [CHAINS];
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] resets_seen;
    logic [1:0] status;
    bit taken;
    sparse_taps(channel, 3000);
    start_echo(channel);
    load_taps(channel, 4'hF);
    host.write_ok(TOP_SCRATCH, 32'h5A5A_0001);
    host.write_ok(EST_PEAK_FLOOR, 32'h0000_0077);
    host.read_ok(TOP_CORE_RESETS, resets_seen);
    // The count fills [7:0] and wraps there; bits outside it read 0.
    check(resets_seen[31:8] === 24'd0, $sformatf("CORE_RESETS reads %08h, bits [31:8] are not 0", resets_seen));

    // REVISION ignores a write
    $display("bench: REVISION");
    host.read_expect(TOP_REVISION, REVISION_VALUE);
    host.write_ok(TOP_REVISION, ~REVISION_VALUE);
    host.read_expect(TOP_REVISION, REVISION_VALUE);

    // core reset with a write in flight
    $display("bench: core reset with a write in flight");
    host.send_request(PKT_WRITE, lane_address(0, LANE_CONTROL), 32'h0, taken);
    core_cycles(1);
    assert_core_reset();
    host.receive_response(PKT_WRITE, lane_address(0, LANE_CONTROL), status, value);
    check(status === RESP_ABORTED, $sformatf("write in flight at core reset gave status %b, not 10", status));
    core_cycles(40);
    release_at_phase(1);
    host.read_expect(lane_address(0, LANE_CONTROL), 32'h1);
    host.read_expect(TOP_SCRATCH, 32'd0);
    host.read_expect(EST_PEAK_FLOOR, 32'd0);
    host.read_expect(EST_TAP, 32'd0);
    host.read_expect(TOP_CORE_RESETS, (resets_seen + 1) & 32'hFF);
    host.read_expect(TOP_REVISION, REVISION_VALUE);

    // Sixteen taps a chain filled four entries of every reference, so an entry that the reset misses shows here.
    check_lanes_clear("a core reset with sixteen taps a chain loaded");
    frontend.wait_samples(HISTORY + 8);

    // core reset with a read pending
    $display("bench: core reset with a read pending");
    host.send_request(PKT_READ, lane_address(1, LANE_SAMPLES), '0, taken);
    core_cycles(1);
    assert_core_reset();
    host.receive_response(PKT_READ, lane_address(1, LANE_SAMPLES), status, value);
    check(status === RESP_ABORTED, $sformatf("read pending at core reset gave status %b, not 10", status));
    cfg_cycles(16);
    check(host.flush() == 0, "a data word followed the aborted read");
    release_at_phase(3);
    host.read_ok(lane_address(1, LANE_SAMPLES), value);
    check(value <= 8, $sformatf("SAMPLES reads %0d right after core reset", value));
    host.read_expect(TOP_CORE_RESETS, (resets_seen + 2) & 32'hFF);
    frontend.wait_samples(HISTORY + 8);

    // The port raises its request two edges after the data word, and drops it at the next edge once it
    // sees the reset. A core reset that ends within that edge must not let the bus start the write.
    $display("bench: short core reset while a write request is up");
    host.write_ok(TOP_SCRATCH, 32'h5A5A_0002);
    host.send_request(PKT_WRITE, TOP_SCRATCH, 32'h5A5A_0003, taken);
    cfg_cycles(2);
    pulse_core_reset();
    host.receive_response(PKT_WRITE, TOP_SCRATCH, status, value);
    check(status === RESP_ABORTED, $sformatf("write during a short core reset gave status %b, not 10", status));
    host.read_expect(TOP_SCRATCH, 32'd0);
    host.read_expect(TOP_CORE_RESETS, (resets_seen + 3) & 32'hFF);
    frontend.wait_samples(HISTORY + 8);
    load_taps(channel, 4'hF);

    // configuration reset with a write in flight
    $display("bench: configuration reset with a write in flight");
    host.read_ok(EST_PEAK_FLOOR, previous);
    host.send_request(PKT_WRITE, EST_PEAK_FLOOR, previous ^ 32'h0000_1234, taken);
    core_cycles(1);
    assert_cfg_reset();
    void'(host.flush());
    cfg_cycles(12);
    void'(host.flush());
    release_cfg_reset();
    host.read_ok(EST_PEAK_FLOOR, value);
    check(value === previous || value === (previous ^ 32'h0000_1234),
          $sformatf("PEAK_FLOOR reads %08h after the interrupted write", value));
    cfg_cycles(200);
    check(host.flush() == 0, "a stale response came out after configuration reset");
    host.read_expect(EST_PEAK_FLOOR, value);
    host.read_expect(TOP_CORE_RESETS, 32'd0);
    host.read_expect(TOP_REVISION, REVISION_VALUE);

    // configuration reset with a read pending
    $display("bench: configuration reset with a read pending");
    host.send_request(PKT_READ, lane_address(2, LANE_CONTROL), '0, taken);
    core_cycles(1);
    assert_cfg_reset();
    void'(host.flush());
    cfg_cycles(12);
    void'(host.flush());
    release_cfg_reset();
    host.write_ok(TOP_SCRATCH, 32'hA5A5_0001);
    host.read_expect(TOP_SCRATCH, 32'hA5A5_0001);
    cfg_cycles(200);
    check(host.flush() == 0, "a stale response came out after configuration reset");

    // Check that the lanes kept their taps through both configuration resets.
    frontend.wait_samples(16);
    for (int chain = 0; chain < CHAINS; chain++) begin
      check(frontend.generation_active[chain] == frontend.generation_current[chain],
            $sformatf("chain %0d lost its taps in a configuration reset", chain));
    end

    // refused requests
    host.write(12'h600, 32'h1, status);
    check(status === RESP_BAD, $sformatf("write to block 6 gave status %b, not 01", status));
    host.read(12'hF00, value, status);
    check(status === RESP_BAD, $sformatf("read of block 15 gave status %b, not 01", status));

    // Ops 00 and 11 are one-word requests answered with status 01, and touch no register.
    for (int operation = 0; operation < 4; operation += 3) begin
      host.send_request(2'(operation), TOP_SCRATCH, '0, taken);
      host.receive_response(2'(operation), TOP_SCRATCH, status, value);
      check(status === RESP_BAD, $sformatf("request with op %02b gave status %b, not 01", 2'(operation), status));
    end
    host.read_expect(TOP_SCRATCH, 32'hA5A5_0001);

    // Unused addresses read 0, and a write to a read-only register is ignored.
    host.write_ok(TOP_ID, 32'h0);
    host.read_expect(TOP_ID, ID_VALUE);
    host.read_expect(12'h0FF, 32'd0);
    host.read_expect(lane_address(2, 8'hFF), 32'd0);
    host.read_expect(12'h5FF, 32'd0);
    check_register_rules(channel);
    check_foreign_writes();
    single_taps(channel, 3000);
    load_taps(channel, 4'hF);
    check_saturation();
    frontend.pause();
  endtask

  // Track the saturation case until every chain has made an update, each of which saturates P, and check that
  // SATURATED shows it until the CONTROL write that stops tracking.
  task automatic check_saturation();
    logic [31:0] status;
    logic [31:0] first [CHAINS];
    logic [31:0] updates;
    longint start;
    bit done;
    if (!open_case("saturation")) begin
      return;
    end
    program_case();
    start_case();
    load_taps(case_taps, params[P_CHAIN_MASK][3:0]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      host.read_ok(EST_RLS_UPDATES + 12'(chain), first[chain]);
    end
    frontend.compare = 0;
    host.write_ok(EST_CONTROL, command(CTRL_TRACK_EN));
    start = cycle;
    done = 0;
    while (!done && cycle - start < 40000) begin
      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        host.read_ok(EST_RLS_UPDATES + 12'(chain), updates);
        done &= !params[P_CHAIN_MASK][chain] || updates != first[chain];
      end
    end
    check(done, "not every chain made an RLS update on the saturation case");
    host.read_ok(EST_STATUS, status);
    check(status[STAT_SATURATED] === 1'b1, "SATURATED is not set after updates that saturate P");

    // Later updates find P at zero and are skipped, so nothing sets SATURATED again.
    host.write_ok(EST_CONTROL, 32'(params[P_CHAIN_MASK][3:0]) << 4);
    start = cycle;
    status = 32'h2;
    while (status[STAT_TRACKING] !== 1'b0 && cycle - start < 20000) begin
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_TRACKING] === 1'b0 && status[STAT_SATURATED] === 1'b0,
          $sformatf("STATUS %08h after tracking stopped, SATURATED must be clear", status));

    // The updates have written the lanes' taps, which a core reset must clear.
    reset_clears_lanes("after tracking");
  endtask

  // Release the core reset so that a sample is at the port at the given edge after the release.
  task automatic release_at_phase(input int edge_number);
    do begin
      @(posedge clk_core);
    end while (frontend.phase != (SAMPLE_CYCLES - edge_number) % SAMPLE_CYCLES);
    release_core_reset();
  endtask

  task automatic test_pursuit();
    longint measured;
    acquire_case("pursuit", measured);
    frontend.pause();
  endtask

  task automatic test_shift();
    longint measured;
    logic [31:0] commit_sample;
    tap_set_t late_taps [CHAINS];
    logic [31:0] status;
    longint start;
    int phase;
    acquire_case("shift", measured);

    // Refuse eight slots on reference 2 of chain 0. The register rules try reference 0 only, and the load
    // check keeps a count for each reference.
    for (int slot = 0; slot < 8; slot++) begin
      tap_t tap;
      tap = expected_taps[0][slot];
      tap.valid = 1'b1;
      tap.ref_index = 2'd2;
      tap.delay = 8'(20 + slot);
      host.write_ok(EST_TAP + 12'(slot), tap_word(tap));
    end
    host.read_ok(lane_address(0, LANE_COMMIT_SAMPLE), commit_sample);
    host.write_ok(EST_CONTROL, 32'h10 | (32'd1 << CTRL_LOAD_TAPS));
    wait_not_busy(20000);
    expect_error(1, "LOAD_TAPS with eight slots on reference 2");
    host.read_expect(lane_address(0, LANE_COMMIT_SAMPLE), commit_sample);

    // Load three taps on every reference with delay 1 in the third entry, a place the other tap sets leave out.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        late_taps[chain][slot] = '0;
        if (slot < 12) begin
          late_taps[chain][slot].valid = 1'b1;
          late_taps[chain][slot].ref_index = 2'(slot / 3);
          late_taps[chain][slot].delay = 8'((slot % 3 == 2) ? 1 : 5 + 4 * (slot % 3) + slot / 3);
          late_taps[chain][slot].h_i = random_tap(3000);
          late_taps[chain][slot].h_q = random_tap(3000);
        end
      end
    end
    load_taps(late_taps, 4'hF);
    frontend.wait_samples(64);

    // Start a pass on chains 1 and 2, whose capture must not wait for chain 3, the last chain of the
    // load. Watch the sequencer go busy for the capture, idle, and busy again for the pass, which is
    // left to run.
    host.write_ok(EST_CONTROL, (32'b0110 << 4) | (32'd1 << CTRL_START_PASS));
    start = cycle;
    phase = 0;
    while (phase < 3 && cycle - start < 40000) begin
      host.read_ok(TOP_STATUS, status);
      if (status[0] === ((phase == 1) ? 1'b0 : 1'b1)) begin
        phase++;
        $display("bench: sequencer %s at core cycle %0d", (phase == 2) ? "idle" : "busy", cycle);
      end
    end
    check(phase == 3, $sformatf("the pass on chains 1 and 2 reached step %0d of 3 (capture, its end, the pass)",
                                phase));
    frontend.pause();
  endtask

  // Take the muted case first, because it leaves lane 2 at exponent 15, and the pursuit case's first
  // pass must then use the exponent of its own capture.
  task automatic test_reacquire();
    longint measured;
    acquire_case("muted", measured);
    acquire_case("pursuit", measured);
    frontend.pause();
  endtask

  task automatic test_workload();
    tap_set_t channel [CHAINS];
    longint start;
    longint capture_cycle;
    longint done_cycle;
    if (!open_case("correlation")) begin
      return;
    end

    // Cancel live on every chain with own taps while the pass runs.
    sparse_taps(channel, 3000);
    start_case();
    start = cycle;
    load_taps(channel, 4'hF);
    run_pass(command(CTRL_START_PASS), capture_cycle, done_cycle);
    check_exponents();
    measure_pass(capture_cycle, done_cycle);
    frontend.wait_samples(16);
    figure("cycles", cycle - start);
    frontend.pause();
  endtask

  // Hold the acquisition to the requirement at four correlators. At other counts scripts/check_acquisition.py
  // compares the figures with the specification's formula.
  task automatic test_acquisition();
    longint measured;
    logic [31:0] acq_register;
    acquire_case("acquisition", measured);
    host.read_ok(EST_ACQ_CYCLES, acq_register);
    if (ec_pkg::NUM_CORRELATORS == ACQUISITION_LIMIT_CORRELATORS) begin
      check(measured <= ACQUISITION_LIMIT, $sformatf("acquisition took %0d cycles, more than %0d", measured,
                                                     ACQUISITION_LIMIT));
    end else begin
      $display("bench: no cycle limit at %0d correlators, the requirement's %0d cycles are for %0d",
               ec_pkg::NUM_CORRELATORS, ACQUISITION_LIMIT, ACQUISITION_LIMIT_CORRELATORS);
    end
    figure("acquisition_cycles", measured);
    figure("acq_cycles", acq_register);
    figure("correlators", ec_pkg::NUM_CORRELATORS);
    frontend.pause();
  endtask

  // Track on the case's stimulus, then on its second stimulus, then on the first again, as the muted
  // and narrowband tracking cases prescribe.
  task automatic track_through(input string name, input string suffix);
    longint interval;
    logic [17:0] held [CHAINS][SLOTS][2];
    int largest_move;
    if (!open_case(name)) begin
      return;
    end
    void'(frontend.load_case(case_folder, int'(params[P_SAMPLES]), 1, suffix));
    program_case();
    start_case();
    load_taps(case_taps, params[P_CHAIN_MASK][3:0]);
    frontend.compare = 0;
    start_tracking(params[P_CHAIN_MASK][3:0]);
    track_updates(64, 400000);

    // Switch at the first line of the second stimulus, and keep polling so that no commit is missed.
    frontend.case_next_select = 1;
    while (frontend.case_select != 1) begin
      poll_commits();
    end
    $display("bench: stimulus %s from core cycle %0d, muted reference mask %b", suffix, cycle,
             params[P_MUTED][3:0]);
    track_updates(int'(params[P_UPDATES]), 5000 * longint'(params[P_UPDATES]));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [31:0] word_i;
        logic [31:0] word_q;
        host.read_ok(EST_TAP_I + 12'(16 * chain + slot), word_i);
        host.read_ok(EST_TAP_Q + 12'(16 * chain + slot), word_q);
        check(word_i[17:0] != 18'h1ffff && word_i[17:0] != 18'h20000 && word_q[17:0] != 18'h1ffff &&
              word_q[17:0] != 18'h20000, $sformatf("chain %0d slot %0d saturated on stimulus %s", chain, slot,
                                                   suffix));
        held[chain][slot][0] = word_i[17:0];
        held[chain][slot][1] = word_q[17:0];
        poll_commits();
      end
    end

    // resume and reconverge
    frontend.case_next_select = 0;
    while (frontend.case_select != 0) begin
      poll_commits();
    end

    // Wait for 3 commits a chain. At most one update is in flight at the switch, so at least 2 of them
    // were captured on the resumed stimulus.
    track_updates(3, 40000);
    stop_tracking(interval);
    check_slots(expected_taps, int'(params[P_TOLERANCE]));

    // Hold every tap's move since the second stimulus ended to JUMP.
    largest_move = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int part = 0; part < 2; part++) begin
          logic [31:0] word;
          int move;
          host.read_ok((part == 0 ? EST_TAP_I : EST_TAP_Q) + 12'(16 * chain + slot), word);
          move = int'(signed'(word[17:0])) - int'(signed'(held[chain][slot][part]));
          move = move < 0 ? -move : move;
          largest_move = move > largest_move ? move : largest_move;
        end
      end
    end
    $display("bench: largest tap move across the switch back %0d LSB (limit %0d)", largest_move, params[P_JUMP]);
    check(largest_move <= int'(params[P_JUMP]), $sformatf("a tap moved %0d LSB across the switch back, more than %0d",
                                                          largest_move, params[P_JUMP]));
    figure("rls_interval_cycles", interval);
    frontend.pause();
  endtask

  // tracking during an acquisition

  // Acquire chain 3 of the muted case while chains 0 to 2 track sixteen taps each. The write that
  // starts the acquisition raises TRACK_EN, which clears RLS_MAX_INTERVAL, and a second write during the
  // acquisition leaves chain 3 out of tracking, so that its acquired taps stay for the checks.
  task automatic test_track_during_acq();
    localparam logic [3:0] TRACKED = 4'b0111;
    localparam int ACQUIRED = 3;
    tap_set_t tracked_taps [CHAINS];
    tap_set_t taps;
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] acq_register;
    logic [31:0] register_interval;
    logic [31:0] updates_start [CHAINS];
    logic [31:0] updates_seen [CHAINS];
    logic [31:0] commit_last [CHAINS];
    int unsigned commits [CHAINS];
    bit commit_started [CHAINS];
    longint update_cycle [CHAINS];
    longint commit_gap;
    longint poll_gap;
    longint round_cycles;
    longint sent_cycle;
    longint done_cycle;
    longint start;
    if (!open_case("tracking")) begin
      return;
    end
    tracked_taps = case_taps;
    if (!open_case("muted")) begin
      return;
    end
    program_case();
    start_case();
    load_taps(tracked_taps, TRACKED);

    // Note where every tracked chain stands. Tracking changes the taps at every update, so the residual
    // values are no longer compared.
    frontend.compare = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      commits[chain] = 0;
      commit_started[chain] = 0;
      update_cycle[chain] = 0;
      if (TRACKED[chain]) begin
        host.read_ok(lane_address(chain, LANE_COMMIT_SAMPLE), commit_last[chain]);
        host.read_ok(EST_RLS_UPDATES + 12'(chain), updates_start[chain]);
        updates_seen[chain] = updates_start[chain];
      end
    end
    commit_gap = 0;
    poll_gap = 0;
    round_cycles = 0;

    // start the acquisition with tracking of the other chains, then drop chain 3 from tracking
    sent_cycle = cycle;
    host.write_ok(EST_CONTROL, (32'(TRACKED) << 8) | (32'(1 << ACQUIRED) << 4) | (32'd1 << CTRL_TRACK_EN) |
                               (32'd1 << CTRL_START_ACQ));
    host.write_ok(EST_CONTROL, (32'(TRACKED) << 8) | (32'd1 << CTRL_TRACK_EN));
    host.read_ok(EST_CONTROL, word);
    check(word == ((32'(TRACKED) << 8) | (32'd1 << CTRL_TRACK_EN)), $sformatf("CONTROL reads %08h", word));

    // Poll each tracked lane's COMMIT_SAMPLE and the chain's RLS_UPDATES until the acquisition ends. A
    // round of reads is far shorter than an update, so every commit and every count is seen.
    $display("bench: acquiring chain %0d while chains %b track", ACQUIRED, TRACKED);
    status = 32'h1;
    while (status[STAT_BUSY] !== 1'b0 && cycle - sent_cycle < 1500000) begin
      longint round_start;
      round_start = cycle;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [31:0] commit_sample;
        logic [31:0] updates;
        if (!TRACKED[chain]) begin
          continue;
        end
        host.read_ok(lane_address(chain, LANE_COMMIT_SAMPLE), commit_sample);
        if (commit_sample != commit_last[chain]) begin
          if (commit_started[chain]) begin
            longint gap;
            gap = SAMPLE_CYCLES * longint'(commit_sample - commit_last[chain]);
            commit_gap = gap > commit_gap ? gap : commit_gap;
          end
          commit_started[chain] = 1;
          commits[chain]++;
          commit_last[chain] = commit_sample;
        end
        host.read_ok(EST_RLS_UPDATES + 12'(chain), updates);
        if (updates != updates_seen[chain]) begin
          check(updates - updates_seen[chain] == 1, $sformatf("chain %0d made %0d RLS updates between two reads",
                                                              chain, updates - updates_seen[chain]));
          if (update_cycle[chain] != 0) begin
            poll_gap = cycle - update_cycle[chain] > poll_gap ? cycle - update_cycle[chain] : poll_gap;
          end
          update_cycle[chain] = cycle;
          updates_seen[chain] = updates;
        end
      end
      host.read_ok(EST_STATUS, status);
      round_cycles = cycle - round_start > round_cycles ? cycle - round_start : round_cycles;
    end
    done_cycle = cycle;
    check(status[STAT_BUSY] === 1'b0, "the acquisition did not end");
    check(status[STAT_ERROR] === 1'b0, "estimator STATUS shows an error");
    check(status[STAT_SKIPPED] === 1'b0, "an RLS update was skipped");
    check(status[STAT_SATURATED] === 1'b0, "an RLS update saturated");
    host.read_ok(EST_ACQ_CYCLES, acq_register);
    $display("bench: acquisition measured as %0d cycles, ACQ_CYCLES %0d, longest poll round %0d cycles",
             done_cycle - sent_cycle, acq_register, round_cycles);
    check(acq_register <= done_cycle - sent_cycle, "ACQ_CYCLES exceeds the measured acquisition");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (TRACKED[chain]) begin
        $display("bench: chain %0d made %0d RLS updates during the acquisition", chain, commits[chain]);
        check(longint'(commits[chain]) * 4096 >= done_cycle - sent_cycle - 8192,
              $sformatf("chain %0d made only %0d RLS updates in %0d cycles", chain, commits[chain],
                        done_cycle - sent_cycle));
      end
    end

    // stop tracking and hold the commits against the counters and RLS_MAX_INTERVAL
    host.write_ok(EST_CONTROL, 32'h0);
    start = cycle;
    status = 32'h2;
    while (status[STAT_TRACKING] !== 1'b0 && cycle - start < 20000) begin
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_TRACKING] === 1'b0, "tracking did not stop");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] commit_sample;
      logic [31:0] updates;
      if (!TRACKED[chain]) begin
        continue;
      end
      host.read_ok(lane_address(chain, LANE_COMMIT_SAMPLE), commit_sample);
      if (commit_sample != commit_last[chain]) begin
        longint gap;
        gap = SAMPLE_CYCLES * longint'(commit_sample - commit_last[chain]);
        commit_gap = gap > commit_gap ? gap : commit_gap;
        commits[chain]++;
      end
      host.read_ok(EST_RLS_UPDATES + 12'(chain), updates);
      check(updates - updates_start[chain] == commits[chain],
            $sformatf("chain %0d made %0d RLS updates, its lane saw %0d commits", chain,
                      updates - updates_start[chain], commits[chain]));
    end
    host.read_ok(EST_RLS_MAX_INTERVAL, register_interval);
    $display("bench: RLS interval during the acquisition %0d cycles from commit spacing, %0d between counts seen, RLS_MAX_INTERVAL %0d",
             commit_gap, poll_gap, register_interval);
    check(register_interval + 2 * SAMPLE_CYCLES >= commit_gap && commit_gap + 2 * SAMPLE_CYCLES >= register_interval,
          $sformatf("RLS_MAX_INTERVAL %0d and the commit spacing %0d differ by more than two sample periods",
                    register_interval, commit_gap));
    check(poll_gap <= longint'(register_interval) + round_cycles,
          $sformatf("RLS_UPDATES moved %0d cycles apart, beyond RLS_MAX_INTERVAL and one round of reads", poll_gap));
    check(register_interval <= 4096 && commit_gap <= 4096,
          $sformatf("RLS interval %0d cycles during the acquisition, more than 4,096", register_interval));
    figure("rls_acq_cycles", register_interval > commit_gap ? register_interval : commit_gap);

    // acquired chain against the model case
    read_taps(ACQUIRED, taps);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check(taps[slot] == expected_taps[ACQUIRED][slot],
            $sformatf("chain %0d slot %0d holds %0d/%0d/%0d %05h %05h, model case has %0d/%0d/%0d %05h %05h",
                      ACQUIRED, slot, taps[slot].valid, taps[slot].ref_index, taps[slot].delay, taps[slot].h_i,
                      taps[slot].h_q, expected_taps[ACQUIRED][slot].valid, expected_taps[ACQUIRED][slot].ref_index,
                      expected_taps[ACQUIRED][slot].delay, expected_taps[ACQUIRED][slot].h_i,
                      expected_taps[ACQUIRED][slot].h_q));
    end
    check_lane_bank(ACQUIRED, expected_taps[ACQUIRED]);
    host.read_ok(EST_STATUS, status);
    check(status[8 + 5 * ACQUIRED +: 5] == params[P_TAPS_FOUND][5 * ACQUIRED +: 5] && status[4 + ACQUIRED],
          $sformatf("STATUS %08h shows chain %0d with other taps found than the model case", status, ACQUIRED));
    host.read_ok(lane_address(ACQUIRED, LANE_STATUS), word);
    check(word[3:0] == params[P_EXPONENT + ACQUIRED][3:0],
          $sformatf("lane %0d block exponent %0d, model case has %0d", ACQUIRED, word[3:0],
                    params[P_EXPONENT + ACQUIRED]));
    figure("acq_tracked_cycles", acq_register);
    frontend.pause();
  endtask

  // tracking beside commands

  // Track chains 0 to 2 with sixteen taps each while chain 3 runs one command, and return the longest interval
  // of the tracked chains, from the commit spacing and RLS_MAX_INTERVAL. TRACK_EN rises here, which clears
  // RLS_MAX_INTERVAL, so each command gets its own figure.
  localparam logic [3:0] BESIDE_TRACKED = 4'b0111;
  localparam logic [3:0] BESIDE_COMMANDED = 4'b1000;

  task automatic track_beside(input int command_bit, input longint limit, output longint interval);
    logic [31:0] status;
    logic [31:0] word;
    longint sent_cycle;
    start_tracking(BESIDE_TRACKED);
    track_updates(2, 40000);

    // Start the command with the tracked chains in TRACK_MASK, then leave chain 3 out of tracking after it.
    sent_cycle = cycle;
    host.write_ok(EST_CONTROL, (32'(BESIDE_TRACKED) << 8) | (32'(BESIDE_COMMANDED) << 4) |
                               (32'd1 << CTRL_TRACK_EN) | (32'd1 << command_bit));
    host.write_ok(EST_CONTROL, (32'(BESIDE_TRACKED) << 8) | (32'd1 << CTRL_TRACK_EN));
    host.read_ok(EST_CONTROL, word);
    check(word == ((32'(BESIDE_TRACKED) << 8) | (32'd1 << CTRL_TRACK_EN)), $sformatf("CONTROL reads %08h", word));

    // Poll the tracked lanes' commits until the command ends, then take three more updates a chain.
    status = 32'h1;
    while (status[STAT_BUSY] !== 1'b0 && cycle - sent_cycle < limit) begin
      poll_commits();
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_BUSY] === 1'b0, $sformatf("the command on chain 3 did not end within %0d cycles", limit));
    check(status[STAT_ERROR] === 1'b0, $sformatf("estimator STATUS shows an error (%08h)", status));
    $display("bench: command bit %0d on chain 3 took %0d cycles beside chains %b", command_bit, cycle - sent_cycle,
             BESIDE_TRACKED);
    track_updates(3, 40000);
    stop_tracking(interval);
    check(interval <= RLS_INTERVAL_LIMIT, $sformatf("RLS interval %0d cycles beside command bit %0d, more than %0d",
                                                    interval, command_bit, RLS_INTERVAL_LIMIT));
  endtask

  // Track chains 0 to 2 through a load, a pass and a sixteen-tap acquisition of chain 3. The acquisition case
  // finds sixteen taps on every chain, so its last iteration borders the sixteenth atom, the longest step.
  task automatic test_track_commands();
    tap_set_t tracked_taps [CHAINS];
    tap_set_t taps;
    logic [31:0] status;
    logic [31:0] word;
    longint interval;
    if (!open_case("tracking")) begin
      return;
    end
    tracked_taps = case_taps;
    if (!open_case("acquisition")) begin
      return;
    end
    program_case();
    start_case();
    load_taps(tracked_taps, BESIDE_TRACKED);
    frontend.compare = 0;

    // a load of sixteen taps, whose write-back is the longest a load has
    for (int slot = 0; slot < SLOTS; slot++) begin
      host.write_ok(EST_TAP + 12'(48 + slot), tap_word(tracked_taps[3][slot]));
      host.write_ok(EST_TAP_I + 12'(48 + slot), tap_i_word(tracked_taps[3][slot]));
      host.write_ok(EST_TAP_Q + 12'(48 + slot), tap_q_word(tracked_taps[3][slot]));
    end
    track_beside(CTRL_LOAD_TAPS, 40000, interval);
    check_lane_bank(3, tracked_taps[3]);
    figure("rls_load_cycles", interval);

    // a correlation pass
    track_beside(CTRL_START_PASS, pass_scaled(400000), interval);
    host.read_ok(EST_PASS_CYCLES, word);
    check(word == pass_cycles_expected(ec_pkg::NUM_CORRELATORS),
          $sformatf("PASS_CYCLES is %0d beside tracking, expected %0d", word,
                    pass_cycles_expected(ec_pkg::NUM_CORRELATORS)));
    figure("rls_pass_cycles", interval);

    // the acquisition, with chain 3 checked against the model case
    track_beside(CTRL_START_ACQ, pass_scaled(2800000), interval);
    read_taps(3, taps);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check(taps[slot] == expected_taps[3][slot],
            $sformatf("chain 3 slot %0d holds %0d/%0d/%0d %05h %05h, model case has %0d/%0d/%0d %05h %05h", slot,
                      taps[slot].valid, taps[slot].ref_index, taps[slot].delay, taps[slot].h_i, taps[slot].h_q,
                      expected_taps[3][slot].valid, expected_taps[3][slot].ref_index, expected_taps[3][slot].delay,
                      expected_taps[3][slot].h_i, expected_taps[3][slot].h_q));
    end
    check_lane_bank(3, expected_taps[3]);
    host.read_ok(EST_STATUS, status);
    check(status[8 + 5 * 3 +: 5] == params[P_TAPS_FOUND][5 * 3 +: 5] && status[7],
          $sformatf("STATUS %08h shows chain 3 with other taps found than the model case", status));
    host.read_ok(lane_address(3, LANE_STATUS), word);
    check(word[3:0] == params[P_EXPONENT + 3][3:0],
          $sformatf("lane 3 block exponent %0d, model case has %0d", word[3:0], params[P_EXPONENT + 3]));
    figure("rls_acq16_cycles", interval);
    frontend.pause();
  endtask

  // lane taps through resets

  // Read the lanes' taps at power-up, after a load and a core reset, and after a core reset while every chain
  // tracks. tests/bench/run_bank_reset.sh starts this run with every register that has no reset at a random
  // value, so the power-up check sees a register that only a reset can clear.
  task automatic test_bank_reset();
    tap_set_t taps [CHAINS];
    logic [31:0] first [CHAINS];
    logic [31:0] updates;
    longint start;
    bit done;
    check_lanes_clear("power-up");
    sparse_taps(taps, 3000);
    start_echo(taps);
    load_taps(taps, 4'hF);
    reset_clears_lanes("after LOAD_TAPS");

    // track every chain, and reset the core once each has made two updates
    frontend.wait_samples(HISTORY + 8);
    load_taps(taps, 4'hF);
    for (int chain = 0; chain < CHAINS; chain++) begin
      host.read_ok(EST_RLS_UPDATES + 12'(chain), first[chain]);
    end
    frontend.compare = 0;
    host.write_ok(EST_CONTROL, 32'hF0 | (32'd1 << CTRL_TRACK_EN));
    start = cycle;
    done = 0;
    while (!done && cycle - start < 40000) begin
      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        host.read_ok(EST_RLS_UPDATES + 12'(chain), updates);
        done &= updates - first[chain] >= 2;
      end
    end
    check(done, "not every chain made two RLS updates");
    reset_clears_lanes("while every chain tracks");
    frontend.pause();
  endtask

  // held estimator status bits

  localparam int TRACKING_READS_ALL = 3000;
  localparam int TRACKING_READS_ONE = 1500;

  // Two taps a chain at distinct delays, so that updates are short and follow each other often.
  function automatic void pair_taps(output tap_set_t taps [CHAINS]);
    empty_taps(taps);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < 2; slot++) begin
        taps[chain][slot].valid = 1'b1;
        taps[chain][slot].ref_index = 2'((chain + 2 * slot) % REFS);
        taps[chain][slot].delay = 8'(11 + 60 * slot + 3 * chain);
        taps[chain][slot].h_i = random_tap(6000);
        taps[chain][slot].h_q = random_tap(6000);
      end
    end
  endfunction

  // Track the chains of the mask and read STATUS the given number of times, a random 100 to 500 cycles apart.
  // A chain is eligible throughout, so the tracking bit must read 1 in every read.
  task automatic hold_tracking_bit(input logic [3:0] mask, input int reads);
    logic [31:0] status;
    logic [31:0] first [CHAINS];
    logic [31:0] updates;
    longint start;
    int low;
    for (int chain = 0; chain < CHAINS; chain++) begin
      host.read_ok(EST_RLS_UPDATES + 12'(chain), first[chain]);
    end
    host.write_ok(EST_CONTROL, (32'(mask) << 4) | (32'd1 << CTRL_TRACK_EN));
    start = cycle;
    status = '0;
    while (status[STAT_TRACKING] !== 1'b1 && cycle - start < 20000) begin
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_TRACKING] === 1'b1, $sformatf("STATUS never showed tracking of chains %b", mask));
    $display("bench: tracking chains %b from core cycle %0d, %0d STATUS reads", mask, cycle, reads);
    low = 0;
    start = cycle;
    for (int read = 0; read < reads; read++) begin
      core_cycles($urandom_range(100, 500));
      host.read_ok(EST_STATUS, status);
      if (status[STAT_TRACKING] !== 1'b1) begin
        low++;
        if (low <= 5) begin
          fail($sformatf("STATUS reads %08h in read %0d while chains %b track", status, read, mask));
        end
      end
    end
    $display("bench: tracking bit low in %0d of %0d reads over %0d cycles", low, reads, cycle - start);
    check(low == 0, $sformatf("tracking bit low in %0d of %0d STATUS reads while chains %b track", low, reads, mask));
    // A chain outside the mask may still finish the update that was in progress at the CONTROL write.
    for (int chain = 0; chain < CHAINS; chain++) begin
      host.read_ok(EST_RLS_UPDATES + 12'(chain), updates);
      $display("bench: chain %0d made %0d RLS updates", chain, updates - first[chain]);
      check(mask[chain] ? updates != first[chain] : updates - first[chain] <= 1,
            $sformatf("chain %0d made %0d RLS updates while chains %b tracked", chain, updates - first[chain], mask));
    end
    check(status[STAT_SKIPPED] === 1'b0 && status[STAT_SATURATED] === 1'b0,
          $sformatf("STATUS %08h shows a skipped or saturated update", status));
  endtask

  // Write first, then second, and from 4,096 cycles after the second write, when the update in progress has
  // committed, read STATUS a random 50 to 400 cycles apart until busy falls. No chain can be tracked after the
  // second write, so the tracking bit must read 0 in every read that shows busy. With a command bit in first, the bench waits
  // 12,000 cycles and sees busy and tracking; with none, it waits until tracking shows.
  task automatic tracking_low_in_pass(input string what, input logic [31:0] first, input logic [31:0] second);
    logic [31:0] status;
    longint start;
    int reads;
    int high;
    $display("bench: tracking bit with %s, CONTROL %08h then %08h", what, first, second);
    host.write_ok(EST_CONTROL, first);
    start = cycle;
    if (first[CTRL_START_PASS]) begin
      core_cycles(12000);
      host.read_ok(EST_STATUS, status);
      check(status[STAT_BUSY] === 1'b1 && status[STAT_TRACKING] === 1'b1,
            $sformatf("STATUS %08h 12,000 cycles after CONTROL %08h, expected busy and tracking", status, first));
    end else begin
      status = '0;
      while (status[STAT_TRACKING] !== 1'b1 && cycle - start < 20000) begin
        host.read_ok(EST_STATUS, status);
      end
      check(status[STAT_TRACKING] === 1'b1, $sformatf("STATUS never showed tracking after CONTROL %08h", first));
    end
    host.write_ok(EST_CONTROL, second);
    core_cycles(4096);
    reads = 0;
    high = 0;
    start = cycle;
    status = 32'h1;
    while (status[STAT_BUSY] === 1'b1 && cycle - start < pass_scaled(400000)) begin
      host.read_ok(EST_STATUS, status);
      if (status[STAT_BUSY] !== 1'b1) begin
        // The pass has ended, and a chain that it held may be tracked again.
        break;
      end
      reads++;
      if (status[STAT_TRACKING] !== 1'b0) begin
        high++;
        if (high <= 5) begin
          fail($sformatf("STATUS reads %08h in read %0d with %s", status, reads, what));
        end
      end
      core_cycles($urandom_range(50, 400));
    end
    $display("bench: tracking bit high in %0d of %0d reads over %0d cycles with %s", high, reads, cycle - start,
             what);
    check(status[STAT_BUSY] === 1'b0, $sformatf("the pass did not end with %s", what));
    check(reads >= 100, $sformatf("only %0d STATUS reads during the pass with %s", reads, what));
    check(high == 0, $sformatf("tracking bit high in %0d of %0d STATUS reads with %s", high, reads, what));
  endtask

  // The tracking bit through many updates, with four chains and with one, then with no chain trackable during
  // two passes, then the pursuit-done bits through a pass.
  task automatic test_status_hold();
    tap_set_t taps [CHAINS];
    logic [31:0] status;
    longint sent_cycle;
    longint done_cycle;
    longint start;
    pair_taps(taps);
    start_echo(taps);
    load_taps(taps, 4'hF);
    frontend.compare = 0;
    hold_tracking_bit(4'hF, TRACKING_READS_ALL);
    hold_tracking_bit(4'b0100, TRACKING_READS_ONE);

    // stop tracking
    host.write_ok(EST_CONTROL, 32'h40);
    start = cycle;
    status = 32'h2;
    while (status[STAT_TRACKING] !== 1'b0 && cycle - start < 20000) begin
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_TRACKING] === 1'b0, "tracking did not stop");

    // The tracking bit falls at the end of the update in progress once no chain can be tracked, also while a
    // pass runs: first when TRACK_EN is cleared during a pass of chain 0 beside tracking of chains 1 to 3,
    // then when a pass takes every tracked chain.
    tracking_low_in_pass("TRACK_EN cleared during a pass", 32'h0000_0E16, 32'h0000_0E10);
    tracking_low_in_pass("a pass of every tracked chain", 32'h0000_00F2, 32'h0000_00F6);
    host.write_ok(EST_CONTROL, 32'h0);
    start = cycle;
    status = 32'h2;
    while (status[STAT_TRACKING] !== 1'b0 && cycle - start < 20000) begin
      host.read_ok(EST_STATUS, status);
    end
    check(status[STAT_TRACKING] === 1'b0, "tracking did not stop after the passes");

    // acquire one tap on chain 0
    $display("bench: START_ACQ of one tap on chain 0");
    host.write_ok(EST_MAX_TAPS, 32'd1);
    run_command(32'h0000_0011, pass_scaled(400000), sent_cycle, done_cycle);
    host.read_ok(EST_STATUS, status);
    $display("bench: STATUS %08h after START_ACQ, %0d cycles", status, done_cycle - sent_cycle);
    check(status[7:4] === 4'h1, $sformatf("pursuit done reads %h after START_ACQ of chain 0, expected 1", status[7:4]));

    // a pass on chain 0 keeps the bit
    $display("bench: START_PASS on chain 0");
    run_command(32'h0000_0014, pass_scaled(400000), sent_cycle, done_cycle);
    host.read_ok(EST_STATUS, status);
    $display("bench: STATUS %08h after START_PASS, %0d cycles", status, done_cycle - sent_cycle);
    check(status[7:4] === 4'h1, $sformatf("pursuit done reads %h after START_PASS of chain 0, expected 1", status[7:4]));

    // The next START_ACQ of chain 0 clears the bit, and the run ends during it.
    host.write_ok(EST_CONTROL, 32'h0000_0011);
    host.read_ok(EST_STATUS, status);
    $display("bench: STATUS %08h during the next START_ACQ", status);
    check(status[STAT_BUSY] === 1'b1 && status[7:4] === 4'h0,
          $sformatf("STATUS %08h during the next START_ACQ of chain 0, expected busy and no pursuit done", status));
    frontend.pause();
  endtask

  // tone on adjacent taps

  localparam logic [15:0] TONE_LAMBDA = 16'hE8D8;
  localparam int TONE_CHAINS = 2;
  localparam int TONE_BLOCKS = 120;
  localparam int TONE_BLOCK_CYCLES = 10000;
  localparam int TONE_TOLERANCE = 64;
  localparam int TONE_MIN_UPDATES = 1800;

  // Track chains 0 and 1 for 1.2 million cycles with a complex tone at fs/8 of 9,000 on reference 0, which
  // feeds two taps of each chain at adjacent delays, and wideband samples of 8,000 on the other references. At
  // this LAMBDA, factors for lambda^-1 and lambda^-1/2 that are not each other's square made P indefinite after
  // about 1,600 updates: the guards then acted and the taps ran to their rails. With two chains tracked, each
  // chain's regressor is captured about 74 samples after its last, so that it meets the tone at only four
  // phases, where the reference model lost positive definiteness at every start and seed it was run at; a
  // single chain's 37 samples met it at all eight, where it did so rarely. The taps must stay within
  // TONE_TOLERANCE of the echo's, and no update may be skipped or saturate.
  task automatic test_tone_band();
    tap_set_t taps [CHAINS];
    tap_set_t seen;
    logic [31:0] status;
    logic [31:0] first [TONE_CHAINS];
    logic [31:0] updates;
    int worst;
    int guard_block;
    int delays [4];
    int references [4];
    int gains [8];
    delays = '{54, 55, 138, 112};
    references = '{0, 0, 1, 2};
    gains = '{3405, -4919, -4683, -227, -3523, 1924, 908, -1954};
    empty_taps(taps);
    for (int chain = 0; chain < TONE_CHAINS; chain++) begin
      for (int slot = 0; slot < 4; slot++) begin
        taps[chain][slot].valid = 1'b1;
        taps[chain][slot].ref_index = 2'(references[slot]);
        taps[chain][slot].delay = 8'(delays[slot]);
        taps[chain][slot].h_i = 18'(gains[2 * slot]);
        taps[chain][slot].h_q = 18'(gains[2 * slot + 1]);
      end
    end
    frontend.tone_reference = 0;
    frontend.tone_amplitude = 9000;
    frontend.amplitude = 8000;
    frontend.noise = 3;
    host.write_ok(EST_LAMBDA, 32'(TONE_LAMBDA));
    start_echo(taps);
    load_taps(taps, 4'((1 << TONE_CHAINS) - 1));
    frontend.compare = 0;
    for (int chain = 0; chain < TONE_CHAINS; chain++) begin
      host.read_ok(EST_RLS_UPDATES + 12'(chain), first[chain]);
    end
    host.write_ok(EST_CONTROL, (32'((1 << TONE_CHAINS) - 1) << 4) | (32'd1 << CTRL_TRACK_EN));
    guard_block = -1;
    for (int block = 0; block < TONE_BLOCKS; block++) begin
      core_cycles(TONE_BLOCK_CYCLES);
      host.read_ok(EST_STATUS, status);
      if (guard_block < 0 && (status[STAT_SKIPPED] !== 1'b0 || status[STAT_SATURATED] !== 1'b0)) begin
        guard_block = block;
        host.read_ok(EST_RLS_UPDATES, updates);
        fail($sformatf("STATUS reads %08h after %0d cycles and %0d updates of chain 0", status,
                       (block + 1) * TONE_BLOCK_CYCLES, updates - first[0]));
      end
    end
    host.write_ok(EST_CONTROL, 32'h0);
    check(guard_block < 0, "a guard acted while the tone was tracked");
    for (int chain = 0; chain < TONE_CHAINS; chain++) begin
      host.read_ok(EST_RLS_UPDATES + 12'(chain), updates);
      read_taps(chain, seen);
      worst = 0;
      for (int slot = 0; slot < 4; slot++) begin
        int error_i;
        int error_q;
        error_i = int'(signed'(seen[slot].h_i)) - gains[2 * slot];
        error_q = int'(signed'(seen[slot].h_q)) - gains[2 * slot + 1];
        error_i = error_i < 0 ? -error_i : error_i;
        error_q = error_q < 0 ? -error_q : error_q;
        $display("bench: chain %0d slot %0d reads %0d %0d, echo %0d %0d", chain, slot, signed'(seen[slot].h_i),
                 signed'(seen[slot].h_q), gains[2 * slot], gains[2 * slot + 1]);
        worst = error_i > worst ? error_i : worst;
        worst = error_q > worst ? error_q : worst;
      end
      figure($sformatf("tone_updates_%0d", chain), updates - first[chain]);
      figure($sformatf("tone_tap_error_%0d", chain), worst);
      check(updates - first[chain] >= TONE_MIN_UPDATES, $sformatf("only %0d updates of chain %0d",
                                                                   updates - first[chain], chain));
      check(worst <= TONE_TOLERANCE, $sformatf("a tap of chain %0d is %0d LSB from the echo's, more than %0d",
                                               chain, worst, TONE_TOLERANCE));
    end
    frontend.pause();
  endtask

  // forgetting and the energy floor

  localparam logic [15:0] CHANGE_LAMBDA = 16'hF000;
  localparam logic [3:0] CHANGE_MASK = 4'b0011;
  localparam int CHANGE_SETTLE = 24;
  localparam int CHANGE_UPDATES = 128;
  localparam int HELD_UPDATES = 64;
  localparam int CHANGE_TOLERANCE = 24;
  localparam int CHANGE_HELD = 500;

  // Largest distance of a tracked chain's taps from a channel's, over chains 0 and 1.
  task automatic change_error(input tap_set_t channel [CHAINS], output int worst);
    tap_set_t seen;
    worst = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHANGE_MASK[chain]) begin
        continue;
      end
      read_taps(chain, seen);
      for (int slot = 0; slot < 4; slot++) begin
        int error_i;
        int error_q;
        error_i = int'(signed'(seen[slot].h_i)) - int'(signed'(channel[chain][slot].h_i));
        error_q = int'(signed'(seen[slot].h_q)) - int'(signed'(channel[chain][slot].h_q));
        error_i = error_i < 0 ? -error_i : error_i;
        error_q = error_q < 0 ? -error_q : error_q;
        worst = error_i > worst ? error_i : worst;
        worst = error_q > worst ? error_q : worst;
      end
    end
  endtask

  // Chains 0 and 1 each track four taps, one on every reference, through a step in the echo. At this LAMBDA,
  // with every reference's regressor energy above ENERGY_FLOOR, each update forgets 1/16 of the past, and the
  // taps reach the new echo within CHANGE_UPDATES updates. With ENERGY_FLOOR above every reference's energy,
  // nothing is forgotten (doc/spec.rst, Tracking), and after the same number of updates back to the first echo
  // the taps must still lie more than CHANGE_HELD from it. The first step fails where the estimator does not
  // sum a reference's energy, or judges it against the floor wrongly; the second fails where it forgets while
  // every reference lies below the floor.
  task automatic test_track_change();
    tap_set_t first [CHAINS];
    tap_set_t second [CHAINS];
    logic [31:0] status;
    int worst;
    int delays [4];
    int gains [8];
    int steps [8];
    delays = '{9, 47, 110, 181};
    gains = '{3112, -2417, -1835, 2760, 2291, 1304, -2655, -1988};
    steps = '{2500, -2000, 2200, -2600, -2300, 2400, 2100, 2500};
    empty_taps(first);
    empty_taps(second);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHANGE_MASK[chain]) begin
        continue;
      end
      for (int slot = 0; slot < 4; slot++) begin
        first[chain][slot].valid = 1'b1;
        first[chain][slot].ref_index = 2'((slot + chain) % REFS);
        first[chain][slot].delay = 8'(delays[slot] + 3 * chain);
        first[chain][slot].h_i = 18'(gains[2 * slot]);
        first[chain][slot].h_q = 18'(gains[2 * slot + 1]);
        second[chain][slot] = first[chain][slot];
        second[chain][slot].h_i = 18'(gains[2 * slot] + steps[2 * slot]);
        second[chain][slot].h_q = 18'(gains[2 * slot + 1] + steps[2 * slot + 1]);
      end
    end
    frontend.amplitude = 8000;
    frontend.noise = 3;
    host.write_ok(EST_LAMBDA, 32'(CHANGE_LAMBDA));
    host.write_ok(EST_ENERGY_FLOOR, 32'h0001_0000);
    start_echo(first);
    load_taps(first, CHANGE_MASK);
    frontend.compare = 0;
    start_tracking(CHANGE_MASK);
    track_updates(CHANGE_SETTLE, 200000);

    // step to the second echo with every reference above the floor
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHANGE_MASK[chain]) begin
        frontend.set_echo(chain, second[chain]);
      end
    end
    $display("bench: echo stepped at core cycle %0d, ENERGY_FLOOR 0x00010000", cycle);
    track_updates(CHANGE_UPDATES, 400000);
    change_error(second, worst);
    $display("bench: taps %0d LSB from the second echo after %0d updates (tolerance %0d)", worst, CHANGE_UPDATES,
             CHANGE_TOLERANCE);
    check(worst <= CHANGE_TOLERANCE, $sformatf("the taps lie %0d LSB from the echo %0d updates after its step, more than %0d",
                                               worst, CHANGE_UPDATES, CHANGE_TOLERANCE));

    // step back with every reference below the floor
    host.write_ok(EST_ENERGY_FLOOR, 32'hFFFF_FFFF);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHANGE_MASK[chain]) begin
        frontend.set_echo(chain, first[chain]);
      end
    end
    $display("bench: echo stepped back at core cycle %0d, ENERGY_FLOOR 0xFFFFFFFF", cycle);
    track_updates(HELD_UPDATES, 400000);
    change_error(first, worst);
    $display("bench: taps %0d LSB from the first echo after %0d updates below the floor (at least %0d)", worst,
             HELD_UPDATES, CHANGE_HELD);
    check(worst > CHANGE_HELD, $sformatf("the taps came within %0d LSB of the echo below the energy floor, %0d or less",
                                         worst, CHANGE_HELD));

    host.write_ok(EST_CONTROL, 32'(CHANGE_MASK) << 4);
    host.read_ok(EST_STATUS, status);
    check(status[STAT_SKIPPED] === 1'b0 && status[STAT_SATURATED] === 1'b0,
          $sformatf("STATUS reads %08h after the steps, a guard acted", status));
    frontend.pause();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    $display("bench: test %s, core period %0.5f ns, configuration period %0.3f ns", test_name, core_period,
             cfg_period);
    case (test_name)
      "latency": watchdog_cycles = 100000;
      "correlation": watchdog_cycles = 400000;
      "tracking": watchdog_cycles = 400000;
      "acquire_tracking": watchdog_cycles = 400000;
      "resets": watchdog_cycles = 150000;
      "pursuit": watchdog_cycles = 800000;
      "shift": watchdog_cycles = 600000;
      "reacquire": watchdog_cycles = 1000000;
      "workload": watchdog_cycles = 400000;
      "acquisition": watchdog_cycles = 3000000;
      "muted_tracking": watchdog_cycles = 12000000;
      "narrowband_tracking": watchdog_cycles = 4000000;
      "track_during_acq": watchdog_cycles = 1500000;
      "track_commands": watchdog_cycles = 3000000;
      "bank_reset": watchdog_cycles = 200000;
      "status_hold": watchdog_cycles = 2200000;
      "tone_band": watchdog_cycles = 1400000;
      "track_change": watchdog_cycles = 1000000;
      default: watchdog_cycles = 1000;
    endcase
    watchdog_cycles = pass_scaled(watchdog_cycles);
    bring_up();
    case (test_name)
      "latency": test_latency();
      "correlation": test_correlation();
      "tracking": test_tracking();
      "acquire_tracking": test_acquire_tracking();
      "resets": test_resets();
      "pursuit": test_pursuit();
      "shift": test_shift();
      "reacquire": test_reacquire();
      "workload": test_workload();
      "acquisition": test_acquisition();
      "muted_tracking": track_through("muted_tracking", "_muted");
      "narrowband_tracking": track_through("narrowband_tracking", "_narrow");
      "track_during_acq": test_track_during_acq();
      "track_commands": test_track_commands();
      "bank_reset": test_bank_reset();
      "status_hold": test_status_hold();
      "tone_band": test_tone_band();
      "track_change": test_track_change();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
