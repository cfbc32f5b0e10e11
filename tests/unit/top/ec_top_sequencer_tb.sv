// Broadcast sequencer testbench

`timescale 1ps / 1ps

module ec_top_sequencer_tb;

  import ec_pkg::*;

  localparam int NUM_SIZES = 5;
  localparam int SMALLEST = 2;
  localparam int TIMEOUT_CYCLES = 400000;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         seq_valid = 1'b0;
  logic [1:0]   seq_op = '0;
  logic [9:0]   seq_first = '0;
  logic [9:0]   seq_count = '0;
  logic         port_ref_valid = 1'b0;
  logic [127:0] port_ref_data = '0;

  logic [NUM_SIZES-1:0] seq_ready;
  logic [NUM_SIZES-1:0] seq_done;
  logic [NUM_SIZES-1:0] mark_next;
  logic [NUM_SIZES-1:0] done_seen;

  logic [127:0] history [$];
  logic         command_seen = 1'b0;
  int           valids_since_command = 0;
  int           mark_index = -1;
  int           mark_count = 0;
  int           cycle = 0;
  int           command_cycle = 0;
  int           errors = 0;
  logic [1:0]   expected_op = '0;

  always #509 clk_core = ~clk_core;

  function automatic logic [127:0] sample_word(int index);
    logic [31:0] k = 32'(index);
    return {k ^ 32'h1234_5678, ~k, k * 32'd2654435761, k + 32'hA5A5_0000};
  endfunction

  function automatic logic [127:0] snapshot_word(int position);
    return history[mark_index + position - (DELAY_WINDOW - 1)];
  endfunction

  // feed one reference word every sample period
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle % SAMPLE_PERIOD == 0) begin
      port_ref_valid <= 1'b1;
      port_ref_data <= sample_word(history.size());
      history.push_back(sample_word(history.size()));
    end else begin
      port_ref_valid <= 1'b0;
    end
  end

  // find sample 0 of a capture
  always @(posedge clk_core) begin
    command_seen <= seq_valid;
    if (command_seen) begin
      valids_since_command <= 0;
    end else if (port_ref_valid) begin
      valids_since_command <= valids_since_command + 1;
    end
    if (mark_next != '0) begin
      if (mark_next != '1) begin
        $error("mark differs between sizes: %b", mark_next);
        errors++;
      end
      if (valids_since_command != DELAY_WINDOW - 1) begin
        $error("sample 0 is reference word %0d after the command, expected %0d", valids_since_command, DELAY_WINDOW - 1);
        errors++;
      end
      mark_index <= history.size() - 1;
      mark_count <= mark_count + 1;
    end
  end

  for (genvar i = 0; i < NUM_SIZES; i++) begin : g_size
    localparam int N = SMALLEST + i;
    localparam int SUBPASSES = (NUM_CANDIDATES + N - 1) / N;

    logic         write_enable;
    logic         read_enable;
    logic [9:0]   position;
    logic [127:0] read_data;
    logic [127:0] bc_data;
    logic         bc_valid;
    logic [9:0]   bc_pos;
    logic         bc_first;
    logic         bc_last;
    logic [1:0]   bc_op;
    logic         busy;
    logic         snapshot_full;

    ec_top_sequencer #(
      .CORRELATORS (N)
    ) u_sequencer (
      .clk_core       (clk_core),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .seq_valid      (seq_valid),
      .seq_op         (seq_op),
      .seq_first      (seq_first),
      .seq_count      (seq_count),
      .seq_ready      (seq_ready[i]),
      .seq_done       (seq_done[i]),
      .port_ref_valid (port_ref_valid),
      .mark_next      (mark_next[i]),
      .write_enable   (write_enable),
      .read_enable    (read_enable),
      .position       (position),
      .read_data      (read_data),
      .bc_data        (bc_data),
      .bc_valid       (bc_valid),
      .bc_pos         (bc_pos),
      .bc_first       (bc_first),
      .bc_last        (bc_last),
      .bc_op          (bc_op),
      .busy           (busy),
      .snapshot_full  (snapshot_full)
    );

    ec_top_snapshot u_snapshot (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .write_enable (write_enable),
      .write_data   (port_ref_data),
      .read_enable  (read_enable),
      .position     (position),
      .read_data    (read_data)
    );

    int sub;
    int expected_pos;
    int start_pos;
    int end_pos;
    int words;
    int done_cycles;
    int starts [4];
    int ends [4];
    bit streaming;
    bit final_word;

    function automatic int window_start(int subpass);
      int last = subpass * N + N - 1;
      if (last > NUM_CANDIDATES - 1) begin
        last = NUM_CANDIDATES - 1;
      end
      return DELAY_WINDOW - 1 - last / NUM_REFS;
    endfunction

    function automatic int window_end(int subpass);
      return DELAY_WINDOW + SNAPSHOT_LEN - 2 - (subpass * N) / NUM_REFS;
    endfunction

    // follow the expected stream
    always @(posedge clk_core) begin
      final_word <= 1'b0;
      if (seq_valid) begin
        sub = 0;
        words = 0;
        streaming = 1'b0;
        if (seq_op == SEQ_PASS) begin
          start_pos = window_start(0);
          end_pos = window_end(0);
        end else begin
          start_pos = int'(seq_first);
          end_pos = int'(seq_first) + int'(seq_count) - 1;
        end
        expected_pos = start_pos;
      end else if (bc_valid) begin
        if (bc_pos != 10'(expected_pos) || bc_op != expected_op
            || bc_first != (expected_pos == start_pos) || bc_last != (expected_pos == end_pos)) begin
          $error("N=%0d word %0d: pos %0d op %0d first %b last %b, expected pos %0d op %0d",
                 N, words, bc_pos, bc_op, bc_first, bc_last, expected_pos, expected_op);
          errors++;
        end
        if (bc_data !== snapshot_word(expected_pos)) begin
          $error("N=%0d word %0d at position %0d: wrong data", N, words, expected_pos);
          errors++;
        end
        if (sub < 4 && expected_pos == start_pos) begin
          starts[sub] = start_pos;
          ends[sub] = end_pos;
        end
        words++;
        streaming = 1'b1;
        if (expected_pos != end_pos) begin
          expected_pos++;
        end else if (expected_op == BC_PASS && sub < SUBPASSES - 1) begin
          sub++;
          start_pos = window_start(sub);
          end_pos = window_end(sub);
          expected_pos = start_pos;
        end else begin
          streaming = 1'b0;
          final_word <= 1'b1;
        end
      end else if (streaming) begin
        $error("N=%0d: gap in the stream after word %0d", N, words);
        errors++;
        streaming = 1'b0;
      end
      if (seq_done[i]) begin
        done_cycles = cycle - command_cycle;
      end
      if (seq_done[i] != final_word && expected_op != 2'd0) begin
        $error("N=%0d: seq_done %b one cycle after the final word %b", N, seq_done[i], final_word);
        errors++;
      end
    end
  end

  // Drive inputs one picosecond after an edge, so no process sees them change at the edge itself.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic run_command(input string what, input logic [1:0] op, input logic [9:0] first, input logic [9:0] count);
    int waited = 0;
    while (seq_ready != '1) begin
      core_cycles(1);
    end
    expected_op = op == SEQ_PASS ? BC_PASS : op == SEQ_SWEEP ? BC_SWEEP : 2'd0;
    seq_op = op;
    seq_first = first;
    seq_count = count;
    seq_valid = 1'b1;
    command_cycle = cycle;
    core_cycles(1);
    seq_valid = 1'b0;
    done_seen = '0;
    while (done_seen != '1 && waited < TIMEOUT_CYCLES) begin
      core_cycles(1);
      done_seen |= seq_done;
      waited++;
    end
    if (done_seen != '1) begin
      $error("%s: no seq_done from sizes %b", what, ~done_seen);
      errors++;
    end
    core_cycles(1);
  endtask

  initial begin
    $display("sequencer: reset");
    core_cycles(5);
    rst_n = 1'b1;
    core_cycles(3);
    if (seq_ready != '1) begin
      $error("seq_ready low after reset");
      errors++;
    end

    $display("sequencer: capture");
    run_command("capture", SEQ_CAPTURE, '0, '0);
    if (mark_count != 1) begin
      $error("capture marked %0d samples, expected 1", mark_count);
      errors++;
    end
    if (valids_since_command != SNAPSHOT_WORDS) begin
      $error("capture ended after %0d reference words, expected %0d", valids_since_command, SNAPSHOT_WORDS);
      errors++;
    end
    if (!g_size[2].snapshot_full) begin
      $error("snapshot not marked full after the capture");
      errors++;
    end

    $display("sequencer: sweeps");
    run_command("full sweep", SEQ_SWEEP, 10'd0, 10'(SNAPSHOT_WORDS));
    run_command("short sweep", SEQ_SWEEP, 10'd700, 10'd67);
    run_command("one-word sweep", SEQ_SWEEP, 10'd256, 10'd1);

    $display("sequencer: passes at N = 2 to 6");
    run_command("pass", SEQ_PASS, '0, '0);
    for (int i = 0; i < NUM_SIZES; i++) begin
      int n;
      int words;
      int cycles;
      n = SMALLEST + i;
      case (i)
        0: {words, cycles} = {g_size[0].words, g_size[0].done_cycles};
        1: {words, cycles} = {g_size[1].words, g_size[1].done_cycles};
        2: {words, cycles} = {g_size[2].words, g_size[2].done_cycles};
        3: {words, cycles} = {g_size[3].words, g_size[3].done_cycles};
        default: {words, cycles} = {g_size[4].words, g_size[4].done_cycles};
      endcase
      $display("sequencer: N=%0d pass of %0d words back to back, seq_done %0d cycles after seq_valid, words x N = %0d",
               n, words, cycles, words * n);
      if (words * n > 524288 * 101 / 100 || words * n < 524288 * 99 / 100) begin
        $error("N=%0d: pass of %0d words is off 524288/N by more than 1%%", n, words);
        errors++;
      end
    end
    if (g_size[2].words != 131072) begin
      $error("N=4: pass of %0d words, expected 131072", g_size[2].words);
      errors++;
    end

    // check the lead word at N = 6
    $display("sequencer: N=6 sub-passes 0 to 3 from %0d, %0d, %0d, %0d to %0d, %0d, %0d, %0d",
             g_size[4].starts[0], g_size[4].starts[1], g_size[4].starts[2], g_size[4].starts[3],
             g_size[4].ends[0], g_size[4].ends[1], g_size[4].ends[2], g_size[4].ends[3]);
    if (g_size[4].starts[0] != 254 || g_size[4].starts[1] != 253 || g_size[4].starts[2] != 251 || g_size[4].starts[3] != 250
        || g_size[4].ends[0] != 766 || g_size[4].ends[1] != 765 || g_size[4].ends[2] != 763 || g_size[4].ends[3] != 762) begin
      $error("N=6: first sub-pass windows wrong");
      errors++;
    end

    if (errors == 0) begin
      $display("sequencer: all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("sequencer: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
