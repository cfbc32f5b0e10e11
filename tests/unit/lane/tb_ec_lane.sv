// Lane unit testbench

`timescale 1ns / 1ps

module tb_ec_lane;

  localparam int MAX_SAMPLES = 2048;
  localparam int SUB_PASSES = (1024 + ec_pkg::NUM_CORRELATORS - 1) / ec_pkg::NUM_CORRELATORS;
  localparam int PASS_PAUSE = 8 * (600000 / ec_pkg::NUM_CORRELATORS / 8);
  localparam int BASE = 400;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic [127:0] live_ref_data = '0;
  logic         live_ref_valid = 1'b0;
  logic [31:0]  live_rx_data = '0;
  logic         live_rx_valid = 1'b0;
  logic         live_mark = 1'b0;
  logic [31:0]  res_data;
  logic         res_valid;
  logic [127:0] bc_data = '0;
  logic         bc_valid = 1'b0;
  logic [9:0]   bc_pos = '0;
  logic         bc_first = 1'b0;
  logic         bc_last = 1'b0;
  logic [1:0]   bc_op = '0;
  logic [31:0]  el_data = '0;
  logic         el_valid = 1'b0;
  logic [31:0]  le_data;
  logic         le_valid;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  ec_lane dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .live_ref_data  (live_ref_data),
    .live_ref_valid (live_ref_valid),
    .live_rx_data   (live_rx_data),
    .live_rx_valid  (live_rx_valid),
    .live_mark      (live_mark),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .bc_data        (bc_data),
    .bc_valid       (bc_valid),
    .bc_pos         (bc_pos),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_op          (bc_op),
    .el_data        (el_data),
    .el_valid       (el_valid),
    .le_data        (le_data),
    .le_valid       (le_valid),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  always #0.5 clk_core = ~clk_core;

  // vectors
  logic [159:0] live [MAX_SAMPLES];
  logic [47:0]  taps_a [28];
  logic [47:0]  taps_b [28];
  logic [31:0]  res_a [MAX_SAMPLES];
  logic [31:0]  res_b [MAX_SAMPLES];
  logic [127:0] snap [767];
  logic [31:0]  messages [1400];
  logic [31:0]  params [32];
  logic [31:0]  chained [160];
  logic [63:0]  res_snap [256];
  string        folder;
  int           samples;
  int           capture_start;
  int           message_index = 1;

  // cycle count and monitors
  int           cycle = 0;
  int           errors = 0;
  int           res_count = 0;
  int           res_cycle [MAX_SAMPLES];
  logic [31:0]  res_seen [MAX_SAMPLES];
  int           rx_cycle [MAX_SAMPLES];
  logic [31:0]  link_words [$];
  int           commit_cycle = -1;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (res_valid) begin
      res_seen[res_count] <= res_data;
      res_cycle[res_count] <= cycle;
      res_count <= res_count + 1;
    end
    if (le_valid) begin
      link_words.push_back(le_data);
    end
  end

  // Check every RESIDUAL header at the link pins. A chained header needs its higher delay above the
  // lower one and a spare correlator, because the lane does not guard against either.
  localparam int SWEEP_TAPS = (ec_pkg::NUM_CORRELATORS < 4) ? ec_pkg::NUM_CORRELATORS : 4;
  int header_faults = 0;
  int payload_left = 0;

  function automatic int payload_words(input logic [31:0] header);
    case (header[31:28])
      4'd4: return int'(header[3:0]);
      4'd5: return 2 * ($countones(header[17:14]) + int'(header[11]));
      4'd6: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic string residual_fault(input logic [31:0] header);
    int lower_taps;
    lower_taps = $countones(header[17:14]);
    if (header[11] && header[25:18] <= header[7:0]) begin
      return $sformatf("chained delay %0d is not above delay %0d", header[25:18], header[7:0]);
    end
    if (lower_taps == 0 || lower_taps + int'(header[11]) > SWEEP_TAPS) begin
      return $sformatf("%0d taps for %0d correlators", lower_taps + int'(header[11]), SWEEP_TAPS);
    end
    return "";
  endfunction

  always @(posedge clk_core) begin
    if (el_valid) begin
      if (payload_left > 0) begin
        payload_left <= payload_left - 1;
      end else begin
        payload_left <= payload_words(el_data);
        if (el_data[31:28] == 4'd5 && residual_fault(el_data) != "") begin
          $display("ERROR: RESIDUAL header %h: %s", el_data, residual_fault(el_data));
          header_faults++;
          errors++;
        end
      end
    end
  end

  task automatic send_link(input logic [31:0] word);
    @(negedge clk_core);
    el_data = word;
    el_valid = 1'b1;
    @(negedge clk_core);
    el_valid = 1'b0;
  endtask

  task automatic wait_link(output logic [31:0] word);
    int guard = 0;
    while (link_words.size() == 0) begin
      @(posedge clk_core);
      guard++;
      if (guard > 20000) begin
        $fatal(1, "no link message");
      end
    end
    word = link_words.pop_front();
  endtask

  task automatic write_bank(input logic [47:0] bank [28]);
    for (int k = 0; k < 28; k++) begin
      logic [1:0] ref_index;
      logic [2:0] entry;
      ref_index = 2'(k / 7);
      entry = 3'(k % 7);
      send_link({4'd6, 6'd0, bank[k][43:36], bank[k][44], entry, ref_index, 8'd0});
      send_link({{14{bank[k][35]}}, bank[k][35:18]});
      send_link({{14{bank[k][17]}}, bank[k][17:0]});
    end
  endtask

  task automatic commit_bank();
    logic [31:0] word;
    @(negedge clk_core);
    el_data = {4'd7, 28'd0};
    el_valid = 1'b1;
    @(posedge clk_core);
    commit_cycle = cycle;
    @(negedge clk_core);
    el_valid = 1'b0;
    wait_link(word);
    if (word[31:28] != 4'd9) begin
      $display("ERROR: commit answered with %h", word);
      errors++;
    end
  endtask

  // one register access, answered by a single acknowledge
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk_core);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(posedge clk_core);
    request_cycle = cycle;
    @(negedge clk_core);
    reg_valid = 1'b0;
    wait_cycles = 1;
    while (!reg_ack) begin
      @(negedge clk_core);
      wait_cycles++;
      if (wait_cycles > 8) begin
        $fatal(1, "no acknowledge for register %h", addr);
      end
    end
    rdata = reg_rdata;
    @(negedge clk_core);
    if (reg_ack) begin
      $display("ERROR: acknowledge longer than one cycle");
      errors++;
    end
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, addr, 32'd0, value);
    if ((value & mask) !== expected) begin
      $display("ERROR: register %h reads %h, expected %h under mask %h", addr, value, expected, mask);
      errors++;
    end
  endtask

  // Pause the stream for three sample periods, and again while the full pass runs.
  function automatic int sample_cycle(input int n);
    return BASE + 8 * n + ((n >= 600) ? 24 : 0) + ((n >= 1100) ? PASS_PAUSE : 0);
  endfunction

  // live stream, one sample every eight cycles
  task automatic run_stream();
    for (int n = 0; n < samples; n++) begin
      while (cycle < sample_cycle(n)) begin
        @(negedge clk_core);
      end
      live_ref_data = live[n][127:0];
      live_rx_data = live[n][159:128];
      live_ref_valid = 1'b1;
      live_rx_valid = 1'b1;
      live_mark = n == capture_start;
      @(posedge clk_core);
      rx_cycle[n] = cycle;
      rx_seen = n + 1;
      @(negedge clk_core);
      live_ref_valid = 1'b0;
      live_rx_valid = 1'b0;
      live_mark = 1'b0;
      live_ref_data = '0;
      live_rx_data = '0;
      if (n % 200 == 0) begin
        $display("stream at sample %0d", n);
      end
    end
  endtask

  // stream a segment of the snapshot
  task automatic stream_segment(input int first, input int count, input int op, input int sub);
    for (int k = 0; k < count; k++) begin
      @(negedge clk_core);
      bc_valid = 1'b1;
      bc_op = 2'(op);
      bc_pos = 10'(first + k);
      bc_data = snap[first + k];
      bc_first = k == 0;
      bc_last = k == count - 1;
    end
  endtask

  // compare the stored residual with the model, word by word
  task automatic check_residual_snapshot();
    int wrong;
    wrong = 0;
    for (int a = 0; a < 256; a++) begin
      if (dut.u_acq.u_residual.u_macro.memory[a] !== res_snap[a]) begin
        if (wrong < 4) begin
          $display("ERROR: residual snapshot word %0d is %h, expected %h", a, dut.u_acq.u_residual.u_macro.memory[a], res_snap[a]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      errors++;
    end
    $display("residual snapshot after the chained sweeps: %0d of 256 words wrong", wrong);
  endtask

  task automatic stream_idle();
    @(negedge clk_core);
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    bc_op = 2'd0;
  endtask

  // Run sub-passes back to back; a sub-pass over two delays starts with one lead word. The last
  // candidate of the last sub-pass is clamped at 1023.
  task automatic run_sub_passes(input int count);
    for (int p = 0; p < count; p++) begin
      int low_delay;
      int high_delay;
      int last;
      last = p * ec_pkg::NUM_CORRELATORS + ec_pkg::NUM_CORRELATORS - 1;
      low_delay = (p * ec_pkg::NUM_CORRELATORS) / 4;
      high_delay = ((last > 1023) ? 1023 : last) / 4;
      stream_segment(255 - high_delay, 512 + high_delay - low_delay, 1, p);
    end
    stream_idle();
  endtask

  // compare link words with the expected messages
  task automatic expect_words(input int count, input string what);
    logic [31:0] word;
    for (int i = 0; i < count; i++) begin
      wait_link(word);
      if (word !== messages[message_index]) begin
        $display("ERROR: %s word %0d is %h, expected %h", what, i, word, messages[message_index]);
        errors++;
      end
      message_index++;
    end
    $display("%s checked", what);
  endtask

  int          track_cycle;
  int          cancel_off_cycle = 1 << 30;
  int          commit_sample_read = -1;
  int          request_cycle;
  int          rx_seen = 0;
  int          regressor_count;
  logic [31:0] regressor [32];

  initial begin
    logic [31:0] word;
    int switch_sample;
    int boundary;
    int tracked;
    int tap_count;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give +vectors=FOLDER");
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/live.hex"}, live);
    $readmemh({folder, "/taps_a.hex"}, taps_a);
    $readmemh({folder, "/taps_b.hex"}, taps_b);
    $readmemh({folder, "/res_a.hex"}, res_a);
    $readmemh({folder, "/res_b.hex"}, res_b);
    $readmemh({folder, "/snap.hex"}, snap);
    $readmemh({folder, "/messages.hex"}, messages);
    $readmemh({folder, "/chained.hex"}, chained);
    $readmemh({folder, "/res_snap.hex"}, res_snap);
    samples = params[0];
    capture_start = params[2];
    if (params[1] != ec_pkg::NUM_CORRELATORS) begin
      $fatal(1, "vectors are for %0d correlators", params[1]);
    end

    repeat (5) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(negedge clk_core);
    expect_register(8'h00, 32'hffff_ffff, 32'd0);
    $display("loading bank A");
    write_bank(taps_a);
    commit_bank();

    fork
      run_stream();
      begin
        // swap banks in mid-stream
        while (cycle < sample_cycle(150) + 3) begin
          @(negedge clk_core);
        end
        $display("loading bank B in mid-stream");
        write_bank(taps_b);
        commit_bank();
        $display("commit word seen at cycle %0d", commit_cycle);

        // capture and one pass of two sub-passes
        while (cycle < sample_cycle(capture_start - 20)) begin
          @(negedge clk_core);
        end
        send_link({4'd1, 28'd0});
        expect_words(1, "capture DONE");
        send_link({4'd2, 28'd0});
        repeat (12) @(negedge clk_core);
        $display("running a full pass of %0d sub-passes", SUB_PASSES);
        fork
          run_sub_passes(SUB_PASSES);
          expect_words(5 * 256 + 1, "full pass and its DONE");
        join

        // atom sweep over the whole snapshot
        send_link({4'd3, 18'd0, 2'(params[3]), 8'(params[4])});
        repeat (12) @(negedge clk_core);
        stream_segment(0, 767, 2, 0);
        stream_idle();
        expect_words(5, "ATOM_RESULT");

        // gram sweep
        send_link({4'd4, 24'd0, 4'(params[5])});
        for (int k = 0; k < int'(params[5]); k++) begin
          send_link({22'd0, 2'(params[6 + 2 * k]), 8'(params[7 + 2 * k])});
        end
        repeat (12) @(negedge clk_core);
        stream_segment(0, 767, 2, 0);
        stream_idle();
        expect_words(1 + 2 * int'(params[5]), "GRAM_RESULT");

        // residual sweeps of two groups, the first from the received snapshot
        send_link({4'd5, 10'd0, 4'(params[13]), 2'b01, 4'd0, 8'(params[12])});
        for (int k = 0; k < 4; k++) begin
          send_link(params[14 + k]);
        end
        repeat (12) @(negedge clk_core);
        stream_segment(0, 767, 2, 0);
        stream_idle();
        expect_words(1, "first residual DONE");
        send_link({4'd5, 10'd0, 4'(params[19]), 2'b00, 4'd0, 8'(params[18])});
        for (int k = 0; k < 4; k++) begin
          send_link(params[20 + k]);
        end
        repeat (12) @(negedge clk_core);
        stream_segment(0, 767, 2, 0);
        stream_idle();
        expect_words(1, "second residual DONE");

        // Stream each chained sweep over its own window only, so the delay line starts with exactly
        // the gap's history.
        begin
          int at;
          at = 1;
          for (int sweep = 0; sweep < int'(chained[0]); sweep++) begin
            int words;
            int low_delay;
            int high_delay;
            words = 3 + 2 * $countones(chained[at][17:14]);
            low_delay = int'(chained[at][7:0]);
            high_delay = int'(chained[at][25:18]);
            for (int k = 0; k < words; k++) begin
              send_link(chained[at + k]);
            end
            at += words;
            repeat (12) @(negedge clk_core);
            stream_segment(255 - high_delay, 512 + high_delay - low_delay, 2, 0);
            stream_idle();
            expect_words(1, $sformatf("chained residual DONE, delays %0d and %0d", low_delay, high_delay));
          end
        end
        check_residual_snapshot();

        // correlate the new residual
        send_link({4'd2, 28'd0});
        repeat (12) @(negedge clk_core);
        run_sub_passes(2);
        expect_words(5 * (2 * ec_pkg::NUM_CORRELATORS / 4), "correlation words of the new residual");

        // read the last pass back through the register window
        reg_access(1'b1, 8'h04, 32'd0, word);
        for (int i = 0; i < 4 * (2 * ec_pkg::NUM_CORRELATORS / 4); i++) begin
          int index;
          index = int'(messages[0]) - 5 * (2 * ec_pkg::NUM_CORRELATORS / 4) + 1 + 5 * (i / 4) + 1 + (i % 4);
          expect_register(8'h05, 32'hffff_ffff, messages[index]);
        end
        expect_register(8'h04, 32'hffff_ffff, 32'(4 * (2 * ec_pkg::NUM_CORRELATORS / 4)));
        $display("correlation buffer read back");

        // regressor of the next sample, once the stream runs again
        while (cycle < sample_cycle(1100)) begin
          @(negedge clk_core);
        end
        track_cycle = cycle;
        send_link({4'd8, 28'd0});
        wait_link(word);
        if (word[31:28] != 4'd13) begin
          $display("ERROR: REGRESSOR header %h", word);
          errors++;
        end
        regressor_count = int'(word[4:0]);
        for (int i = 0; i <= regressor_count; i++) begin
          wait_link(regressor[i]);
        end

        // registers, then cancelling switched off
        $display("checking registers");
        expect_register(8'h00, 32'h0000_03ff, {22'd0, 1'b0, 5'd14, 4'(messages[messages[0] - 5 * (2 * ec_pkg::NUM_CORRELATORS / 4)][3:0])});
        expect_register(8'h01, 32'hffff_ffff, 32'd1);
        expect_register(8'h23, 32'hffff_ffff, 32'h8000_0000);
        expect_register(8'h21, 32'hffff_ffff, {1'b1, 8'd200, 23'd0});
        expect_register(8'h3c, 32'hffff_ffff, 32'd0);
        for (int k = 0; k < 28; k++) begin
          expect_register(8'h40 + 8'(k), 32'hffff_ffff, 32'($signed(taps_b[k][35:18] & {18{taps_b[k][44]}})));
          expect_register(8'h60 + 8'(k), 32'hffff_ffff, 32'($signed(taps_b[k][17:0] & {18{taps_b[k][44]}})));
        end
        reg_access(1'b0, 8'h03, 32'd0, word);
        commit_sample_read = int'(word);

        reg_access(1'b0, 8'h02, 32'd0, word);
        if (int'(word) < rx_seen - 1 || int'(word) > rx_seen) begin
          $display("ERROR: SAMPLES reads %0d after %0d samples", word, rx_seen);
          errors++;
        end
        reg_access(1'b1, 8'h01, 32'd0, word);
        if (word !== 32'd0) begin
          $display("ERROR: write answered with data %h", word);
          errors++;
        end
        cancel_off_cycle = request_cycle;
        expect_register(8'h01, 32'hffff_ffff, 32'd0);
      end
    join

    repeat (20) @(negedge clk_core);

    // The bank changes at the end of the first phase-6 cycle two cycles after the commit word, and
    // the sample whose first history read follows is the first on the new bank.
    boundary = commit_cycle + 2;
    while ((boundary - BASE) % 8 != 6) begin
      boundary++;
    end
    switch_sample = (boundary + 2 - BASE) / 8 + 1;
    $display("bank B expected from sample %0d", switch_sample);
    if (commit_sample_read != switch_sample) begin
      $display("ERROR: COMMIT_SAMPLE reads %0d", commit_sample_read);
      errors++;
    end

    if (res_count != samples) begin
      $display("ERROR: %0d residuals for %0d samples", res_count, samples);
      errors++;
    end
    for (int n = 0; n < res_count; n++) begin
      logic [31:0] expected;
      expected = (n < switch_sample) ? res_a[n] : res_b[n];
      // Once cancelling is off, a residual is the receive sample itself. The control bit applies to
      // samples that reach the lane at least one cycle after the request.
      if (rx_cycle[n] >= cancel_off_cycle + 1) begin
        expected = live[n][159:128];
      end
      if (res_seen[n] !== expected) begin
        if (errors < 40) begin
          $display("ERROR: sample %0d residual %h, expected %h (bank %s)", n, res_seen[n], expected, (n < switch_sample) ? "A" : "B");
        end
        errors++;
      end
      if (res_cycle[n] - rx_cycle[n] != 5) begin
        if (errors < 40) begin
          $display("ERROR: sample %0d latency %0d", n, res_cycle[n] - rx_cycle[n]);
        end
        errors++;
      end
    end
    if (message_index != int'(messages[0]) + 1) begin
      $display("ERROR: %0d of %0d expected link words seen", message_index - 1, messages[0]);
      errors++;
    end

    // The regressor belongs to the first residual sent after the request.
    tracked = -1;
    for (int n = 0; n < res_count; n++) begin
      if (tracked < 0 && res_cycle[n] > track_cycle && res_seen[n] === regressor[0]) begin
        tracked = n;
      end
    end
    tap_count = 0;
    for (int k = 0; k < 28; k++) begin
      if (taps_b[k][44]) begin
        int source;
        logic [31:0] expected;
        source = tracked - int'(taps_b[k][43:36]);
        expected = (source < 0) ? 32'd0 : live[source][32 * (k / 7) +: 32];
        if (tracked < 0 || regressor[1 + tap_count] !== expected) begin
          $display("ERROR: regressor word %0d is %h, expected %h", tap_count, regressor[1 + tap_count], expected);
          errors++;
        end
        tap_count++;
      end
    end
    if (regressor_count != tap_count) begin
      $display("ERROR: regressor of %0d taps, expected %0d", regressor_count, tap_count);
      errors++;
    end
    $display("regressor of sample %0d checked, %0d taps", tracked, tap_count);

    // Send one chained header with equal delays when asked, to see the header check fail. It goes
    // last, so that nothing else depends on what the lane makes of it.
    if ($test$plusargs("bad_header")) begin
      $display("sending a chained RESIDUAL header with equal delays");
      send_link({4'd5, 2'd2, 8'd40, 4'b0010, 1'b0, 1'b0, 1'b1, 3'd0, 8'd40});
      for (int k = 0; k < 4; k++) begin
        send_link(32'd100);
      end
      repeat (12) @(negedge clk_core);
      stream_segment(215, 512, 2, 0);
      stream_idle();
      wait_link(word);
    end

    $display("%0d bad RESIDUAL headers", header_faults);
    $display("lane latency %0d cycles, live_rx_valid to res_valid", res_cycle[0] - rx_cycle[0]);
    $display("%0d residuals checked", res_count);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #3000000;
    $fatal(1, "watchdog");
  end

endmodule
