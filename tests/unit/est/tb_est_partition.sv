// Estimator partition smoke testbench

module tb_est_partition;

  timeunit 1ns;
  timeprecision 1ps;

  `include "matrix_vectors.svh"
  `include "partition_vectors.svh"

  localparam int PLAN = ec_pkg::NUM_CORRELATORS - 2;

  logic         clk_core;
  logic         rst_n;
  logic [3:0]   scan_out;
  logic [127:0] le_data;
  logic [3:0]   le_valid;
  logic [127:0] el_data;
  logic [3:0]   el_valid;
  logic         seq_valid;
  logic [1:0]   seq_op;
  logic [9:0]   seq_first;
  logic [9:0]   seq_count;
  logic         seq_ready;
  logic         seq_done;
  logic         reg_valid;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  int           errors;
  int           seq_timer;
  int           sweeps;

  // lane model state
  localparam logic [32:0] IDLE = {1'b1, 32'd0};

  logic [32:0]  outbox [4][$];
  int           expect_words [4];
  logic [31:0]  message [4][$];
  int           pending_op [4];
  int           new_atom [4];
  logic [31:0]  gram_list [4][$];
  int           tap_writes [4];
  int           commits [4];
  int           captures [4];
  int           command_messages [4];
  logic [31:0]  residual_headers [4][$];
  int           residual_sweep [4][$];
  logic [31:0]  residual_words [4][$];
  logic [31:0]  last_tap_write [4][3];

  ec_estimator dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .le_data   (le_data),
    .le_valid  (le_valid),
    .el_data   (el_data),
    .el_valid  (el_valid),
    .seq_valid (seq_valid),
    .seq_op    (seq_op),
    .seq_first (seq_first),
    .seq_count (seq_count),
    .seq_ready (seq_ready),
    .seq_done  (seq_done),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  // The datapath takes the port of every Gram macro before a lane result, so no result may arrive while
  // it works, whether or not the two meet in one cycle.
  always @(posedge clk_core) begin
    if (rst_n && dut.result_write != '0 && dut.engine_busy) begin
      $display("FAIL lane result words %b arrive while the datapath works, at %0t", dut.result_write, $time);
      errors++;
    end
  end

  // stop a hung run
  initial begin
    #2000000;
    $error("watchdog expired");
    $finish;
  end

  function automatic int atom_index(input int lane, input logic [1:0] ref_index, input logic [7:0] delay);
    for (int atom = 0; atom < LANE_ATOM_COUNT[lane]; atom++) begin
      if (LANE_ATOM[lane][atom] == {ref_index, delay}) return atom;
    end
    return -1;
  endfunction

  function automatic logic [63:0] gram_word(input int lane, input int old_atom, input int atom);
    if (old_atom < 0 || atom < 0) return 64'd0;
    return LANE_GRAM[lane][5 * atom + old_atom];
  endfunction

  // answer a command once its stream has run
  task automatic respond(input int lane);
    case (pending_op[lane])
      1, 5: outbox[lane].push_back({4'd9, 28'd0});
      2: begin
        for (int delay = 0; delay < 8; delay++) begin
          // Space the words as a real pass does, where one word of a lane follows the last by 512 cycles.
          repeat (24) outbox[lane].push_back(IDLE);
          outbox[lane].push_back({4'd10, 20'd0, 8'(delay)});
          for (int ref_index = 0; ref_index < 4; ref_index++) begin
            // Plant the three atoms with falling power and give every other candidate a small one.
            case (atom_index(lane, 2'(ref_index), 8'(delay)))
              0: outbox[lane].push_back({16'd300, -16'sd12000});
              1: outbox[lane].push_back({16'd0, 16'sd11000});
              2: outbox[lane].push_back({-16'sd7000, -16'sd7000});
              3: outbox[lane].push_back({16'sd6000, -16'sd4000});
              4: outbox[lane].push_back({-16'sd3000, 16'sd3000});
              default: outbox[lane].push_back({-16'sd5, 16'sd3});
            endcase
          end
        end
        outbox[lane].push_back({4'd9, 28'd0});
      end
      3: begin
        // Give an atom outside the planted ones no energy, so the Schur floor ends the pursuit there.
        outbox[lane].push_back({4'd11, 28'd0});
        if (new_atom[lane] >= 0) begin
          outbox[lane].push_back(LANE_ENERGY[lane][new_atom[lane]]);
          outbox[lane].push_back(LANE_Z[lane][new_atom[lane]][31:0]);
          outbox[lane].push_back(LANE_Z[lane][new_atom[lane]][63:32]);
        end else begin
          repeat (3) outbox[lane].push_back(32'd0);
        end
        outbox[lane].push_back(32'd0);
      end
      4: begin
        outbox[lane].push_back({4'd12, 24'd0, 4'(gram_list[lane].size())});
        for (int index = 0; index < gram_list[lane].size(); index++) begin
          logic [63:0] value;
          value = gram_word(lane, atom_index(lane, gram_list[lane][index][9:8], gram_list[lane][index][7:0]), new_atom[lane]);
          outbox[lane].push_back(value[31:0]);
          outbox[lane].push_back(value[63:32]);
        end
      end
      default: begin
      end
    endcase
    pending_op[lane] = 0;
  endtask

  // act on one complete message from the estimator
  task automatic receive(input int lane);
    logic [31:0] header;
    header = message[lane][0];
    if (header[31:28] >= 4'd1 && header[31:28] <= 4'd5) begin
      command_messages[lane]++;
    end
    case (header[31:28])
      4'd1, 4'd2: pending_op[lane] = int'(header[31:28]);
      4'd5: begin
        pending_op[lane] = 5;
        residual_headers[lane].push_back(header);
        residual_sweep[lane].push_back(sweeps);
        for (int index = 1; index < message[lane].size(); index++) begin
          residual_words[lane].push_back(message[lane][index]);
        end
      end
      4'd3: begin
        pending_op[lane] = 3;
        new_atom[lane] = atom_index(lane, header[9:8], header[7:0]);
      end
      4'd4: begin
        pending_op[lane] = 4;
        if (int'(header[3:0]) > ((ec_pkg::NUM_CORRELATORS < 4) ? ec_pkg::NUM_CORRELATORS : 4)) begin
          $display("FAIL lane %0d got a Gram message with %0d old atoms", lane, header[3:0]);
          errors++;
        end
        gram_list[lane].delete();
        for (int index = 1; index < message[lane].size(); index++) begin
          gram_list[lane].push_back(message[lane][index]);
        end
      end
      4'd6: begin
        tap_writes[lane]++;
        if (header[13] && header[9:8] == 2'd0 && header[12:10] == 3'd0) begin
          last_tap_write[lane][0] = header;
          last_tap_write[lane][1] = message[lane][1];
          last_tap_write[lane][2] = message[lane][2];
        end
      end
      4'd7: begin
        commits[lane]++;
        outbox[lane].push_back({4'd9, 28'd0});
      end
      4'd8: begin
        captures[lane]++;
        outbox[lane].push_back({4'd13, 23'd0, 5'd3});
        if (captures[lane] == 1) begin
          outbox[lane].push_back(RESIDUAL);
          outbox[lane].push_back(REGRESSOR[0]);
          outbox[lane].push_back(REGRESSOR[2]);
          outbox[lane].push_back(REGRESSOR[1]);
        end else begin
          repeat (4) outbox[lane].push_back(32'd0);
        end
      end
      default: begin
        $error("lane %0d got unknown message %h", lane, header);
        errors++;
      end
    endcase
  endtask

  function automatic int payload_length(input logic [31:0] header);
    case (header[31:28])
      4'd4: return int'(header[3:0]);
      4'd5: return 2 * ($countones(header[17:14]) + int'(header[11]));
      4'd6: return 2;
      default: return 0;
    endcase
  endfunction

  // lanes and sequencer
  always @(posedge clk_core) begin
    if (!rst_n) begin
      le_valid <= '0;
      seq_ready <= 1'b1;
      seq_done <= 1'b0;
      seq_timer = 0;
    end else begin
      seq_done <= 1'b0;
      if (seq_valid) begin
        if (!seq_ready) begin
          $error("sequencer command while busy");
          errors++;
        end
        seq_ready <= 1'b0;
        seq_timer = 40;
        if (seq_op == 2'd2) begin
          // Give sweeps time for a tracking update to reach the datapath before their results arrive.
          seq_timer = 120;
          sweeps++;
          if (seq_count == 10'd0 || 32'(seq_first) + 32'(seq_count) > 767) begin
            $error("sweep window %0d + %0d is outside the snapshot", seq_first, seq_count);
            errors++;
          end
        end
      end else if (seq_timer > 0) begin
        seq_timer--;
        if (seq_timer == 0) begin
          seq_done <= 1'b1;
          seq_ready <= 1'b1;
          for (int lane = 0; lane < 4; lane++) begin
            respond(lane);
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (el_valid[lane]) begin
          message[lane].push_back(el_data[32*lane +: 32]);
          if (message[lane].size() == 1) begin
            expect_words[lane] = payload_length(el_data[32*lane +: 32]);
          end
          if (message[lane].size() == expect_words[lane] + 1) begin
            receive(lane);
            message[lane].delete();
          end
        end
        if (outbox[lane].size() > 0) begin
          logic [32:0] entry;
          entry = outbox[lane].pop_front();
          le_valid[lane] <= !entry[32];
          le_data[32*lane +: 32] <= entry[31:0];
        end else begin
          le_valid[lane] <= 1'b0;
        end
      end
    end
  end

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk_core);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge clk_core);
    reg_valid = 1'b0;
    while (!reg_ack) @(negedge clk_core);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    int wait_cycles;
    @(negedge clk_core);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    @(negedge clk_core);
    reg_valid = 1'b0;
    wait_cycles = 1;
    while (!reg_ack) begin
      @(negedge clk_core);
      wait_cycles++;
    end
    if (wait_cycles > 8) begin
      $error("register %h answered after %0d cycles", addr, wait_cycles);
      errors++;
    end
    data = reg_rdata;
  endtask

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    status = 32'd1;
    while (status[0]) begin
      repeat (50) @(negedge clk_core);
      read_reg(8'h01, status);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] updates;

    errors = 0;
    sweeps = 0;
    for (int lane = 0; lane < 4; lane++) begin
      pending_op[lane] = 0;
      tap_writes[lane] = 0;
      commits[lane] = 0;
      captures[lane] = 0;
      command_messages[lane] = 0;
    end
    le_data = '0;
    rst_n = 1'b0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (5) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(negedge clk_core);

    // acquire three taps on every chain
    $display("acquiring three taps on chains 0 to 2 and five on chain 3, one more refused by the Schur floor");
    write_reg(8'h02, 32'd1);
    write_reg(8'h03, 32'd1);
    write_reg(8'h04, 32'h0400_0000);
    write_reg(8'h06, 32'd6);
    write_reg(8'h06, 32'd17);
    read_reg(8'h06, value);
    check("MAX_TAPS after a bad write", value, 32'd6);
    write_reg(8'h00, 32'h0000_00f1);
    write_reg(8'h00, 32'h0000_00f1);
    read_reg(8'h01, status);
    check("error after a second start", 32'(status[2:0]), 32'b101);
    wait_idle();
    read_reg(8'h01, status);
    $display("status %h after %0d sweeps", status, sweeps);
    check("taps found", status[27:8], {5'(LANE_ATOM_COUNT[3]), 5'(LANE_ATOM_COUNT[2]), 5'(LANE_ATOM_COUNT[1]), 5'(LANE_ATOM_COUNT[0])});
    check("chains done", 32'(status[7:4]), 32'hf);
    for (int lane = 0; lane < 4; lane++) begin
      int count;
      count = LANE_ATOM_COUNT[lane];
      for (int slot = 0; slot < count; slot++) begin
        read_reg(8'(8'h20 + 16 * lane + slot), value);
        check($sformatf("chain %0d slot %0d key", lane, slot), value, {1'b1, LANE_ATOM[lane][slot], 21'd0});
        read_reg(8'(8'h60 + 16 * lane + slot), value);
        check($sformatf("chain %0d slot %0d h_I", lane, slot), value, LANE_TAPS[lane][slot][31:0]);
        read_reg(8'(8'ha0 + 16 * lane + slot), value);
        check($sformatf("chain %0d slot %0d h_Q", lane, slot), value, LANE_TAPS[lane][slot][63:32]);
      end
      read_reg(8'(8'h20 + 16 * lane + count), value);
      check($sformatf("chain %0d slot %0d key", lane, count), value, 32'd0);
      read_reg(8'(8'h60 + 16 * lane + count), value);
      check($sformatf("chain %0d slot %0d h_I", lane, count), value, 32'd0);
      check($sformatf("lane %0d tap writes", lane), 32'(tap_writes[lane]), 32'd28);
      check($sformatf("lane %0d commits", lane), 32'(commits[lane]), 32'd1);
      check($sformatf("lane %0d first tap h_I", lane), last_tap_write[lane][1], LANE_TAPS[lane][0][31:0]);
    end
    read_reg(8'h07, value);
    $display("acquisition took %0d cycles", value);

    // Compare the residual headers and taps with the model's plan for this correlator count.
    $display("checking the residual sweeps against the plan for %0d correlators", ec_pkg::NUM_CORRELATORS);
    for (int lane = 0; lane < 4; lane++) begin
      check($sformatf("lane %0d residual sweeps", lane), 32'(residual_headers[lane].size()), 32'(PLAN_HEADERS[PLAN][lane]));
      for (int index = 0; index < residual_headers[lane].size() && index < int'(PLAN_HEADERS[PLAN][lane]); index++) begin
        check($sformatf("lane %0d residual %0d", lane, index + 1), residual_headers[lane][index], PLAN_HEADER[PLAN][lane][index]);
      end
      check($sformatf("lane %0d residual words", lane), 32'(residual_words[lane].size()), 32'(PLAN_WORDS[PLAN][lane]));
      for (int index = 0; index < residual_words[lane].size() && index < int'(PLAN_WORDS[PLAN][lane]); index++) begin
        check($sformatf("lane %0d residual word %0d", lane, index), residual_words[lane][index], PLAN_WORD[PLAN][lane][index]);
      end
    end

    // Every lane starts a recompute in the same sweep and takes its own sweeps back to back, so a
    // lane whose plan is shorter gets no header in the sweeps that only others need.
    begin
      int start [8];
      for (int recompute = 0; recompute < 8; recompute++) begin
        start[recompute] = -1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        int recompute;
        int offset;
        recompute = -1;
        offset = 0;
        for (int index = 0; index < residual_headers[lane].size(); index++) begin
          if (residual_headers[lane][index][12]) begin
            recompute++;
            offset = 0;
          end
          if (recompute < 0 || recompute > 7) begin
            $display("FAIL lane %0d residual %0d is outside a recompute", lane, index + 1);
            errors++;
          end else begin
            if (start[recompute] < 0) begin
              start[recompute] = residual_sweep[lane][index];
            end
            check($sformatf("lane %0d residual %0d sweep", lane, index + 1), 32'(residual_sweep[lane][index]),
                  32'(start[recompute] + offset));
            offset++;
          end
        end
      end
    end

    // track chain 0 for one update
    $display("tracking chain 0");
    write_reg(8'h00, 32'h0000_0012);
    updates = 0;
    while (updates == 0) begin
      repeat (100) @(negedge clk_core);
      read_reg(8'h10, updates);
    end
    write_reg(8'h00, 32'h0000_0010);
    repeat (2000) @(negedge clk_core);
    for (int slot = 0; slot < 3; slot++) begin
      read_reg(8'(8'h60 + slot), value);
      check($sformatf("tracked slot %0d h_I", slot), value, TAPS_RLS[slot][31:0]);
      read_reg(8'(8'ha0 + slot), value);
      check($sformatf("tracked slot %0d h_Q", slot), value, TAPS_RLS[slot][63:32]);
    end
    read_reg(8'h10, updates);
    $display("chain 0 was updated %0d times", updates);

    // Acquire chains 1 to 3 again while chain 0 tracks. The updates run between the acquisition's
    // steps, so the acquired taps and the residual plan must come out as before, lane 0 must see no
    // command message and the acquiring lanes no regressor capture.
    $display("acquiring chains 1 to 3 while chain 0 tracks");
    for (int lane = 0; lane < 4; lane++) begin
      tap_writes[lane] = 0;
      commits[lane] = 0;
      residual_headers[lane].delete();
      residual_sweep[lane].delete();
      residual_words[lane].delete();
    end
    begin
      int lane0_messages;
      int lane_captures [4];
      int lane0_commits;
      logic [31:0] updates_before;
      logic [31:0] interval;
      lane0_messages = command_messages[0];
      lane_captures = captures;
      read_reg(8'h10, updates_before);
      write_reg(8'h00, 32'h0000_01e3);
      read_reg(8'h00, value);
      check("CONTROL with a tracking mask", value, 32'h0000_01e2);
      write_reg(8'h00, 32'h0000_0102);
      wait_idle();
      write_reg(8'h00, 32'h0000_0000);
      repeat (2000) @(negedge clk_core);
      read_reg(8'h01, status);
      check("chains done again", 32'(status[7:4]), 32'hf);
      check("taps found again", status[27:8], {5'(LANE_ATOM_COUNT[3]), 5'(LANE_ATOM_COUNT[2]), 5'(LANE_ATOM_COUNT[1]), 5'(LANE_ATOM_COUNT[0])});
      check("tracking stopped", 32'(status[1]), 32'd0);
      read_reg(8'h10, updates);
      read_reg(8'h14, interval);
      $display("chain 0 was updated %0d times during and after the acquisition, RLS_MAX_INTERVAL %0d", updates - updates_before, interval);
      if (updates - updates_before < 10 || interval > 1000) begin
        $display("FAIL chain 0 made %0d updates, with intervals up to %0d cycles", updates - updates_before, interval);
        errors++;
      end
      check("lane 0 commits against updates", 32'(commits[0]), updates - updates_before);
      check("lane 0 command messages", 32'(command_messages[0]), 32'(lane0_messages));
      for (int lane = 1; lane < 4; lane++) begin
        int count;
        count = LANE_ATOM_COUNT[lane];
        check($sformatf("lane %0d regressor captures", lane), 32'(captures[lane]), 32'(lane_captures[lane]));
        for (int slot = 0; slot <= count && slot < 16; slot++) begin
          read_reg(8'(8'h20 + 16 * lane + slot), value);
          check($sformatf("chain %0d slot %0d key again", lane, slot), value, slot < count ? {1'b1, LANE_ATOM[lane][slot], 21'd0} : 32'd0);
          read_reg(8'(8'h60 + 16 * lane + slot), value);
          check($sformatf("chain %0d slot %0d h_I again", lane, slot), value, slot < count ? LANE_TAPS[lane][slot][31:0] : 32'd0);
          read_reg(8'(8'ha0 + 16 * lane + slot), value);
          check($sformatf("chain %0d slot %0d h_Q again", lane, slot), value, slot < count ? LANE_TAPS[lane][slot][63:32] : 32'd0);
        end
        check($sformatf("lane %0d tap writes again", lane), 32'(tap_writes[lane]), 32'd28);
        check($sformatf("lane %0d commits again", lane), 32'(commits[lane]), 32'd1);
        check($sformatf("lane %0d residual sweeps again", lane), 32'(residual_headers[lane].size()), 32'(PLAN_HEADERS[PLAN][lane]));
        for (int index = 0; index < residual_headers[lane].size() && index < int'(PLAN_HEADERS[PLAN][lane]); index++) begin
          check($sformatf("lane %0d residual %0d again", lane, index + 1), residual_headers[lane][index], PLAN_HEADER[PLAN][lane][index]);
        end
        for (int index = 0; index < residual_words[lane].size() && index < int'(PLAN_WORDS[PLAN][lane]); index++) begin
          check($sformatf("lane %0d residual word %0d again", lane, index), residual_words[lane][index], PLAN_WORD[PLAN][lane][index]);
        end
      end
      for (int slot = 0; slot < 3; slot++) begin
        read_reg(8'(8'h60 + slot), value);
        check($sformatf("tracked slot %0d h_I after the acquisition", slot), value, TAPS_RLS[slot][31:0]);
      end
    end

    // refuse a duplicate slot
    $display("loading a duplicate slot on chain 1");
    write_reg(8'h33, {1'b1, 2'd0, 8'd5, 21'd0});
    write_reg(8'h00, 32'h0000_0028);
    wait_idle();
    read_reg(8'h01, status);
    check("error after duplicate", 32'(status[2]), 32'd1);

    // load a legal slot set and see it sent
    $display("loading four taps on chain 1");
    write_reg(8'h33, {1'b1, 2'd3, 8'd40, 21'd0});
    write_reg(8'ha3, 32'hffff_f000);
    tap_writes[1] = 0;
    commits[1] = 0;
    write_reg(8'h00, 32'h0000_0028);
    wait_idle();
    read_reg(8'h01, status);
    check("no error after a legal load", 32'(status[2]), 32'd0);
    check("taps of chain 1", 32'(status[17:13]), 32'd4);
    check("lane 1 tap writes", 32'(tap_writes[1]), 32'd28);
    check("lane 1 commits", 32'(commits[1]), 32'd1);
    read_reg(8'ha3, value);
    check("chain 1 slot 3 h_Q", value, 32'hffff_f000);

    // A core reset leaves the support lists as they were, so every slot must read zero until written.
    $display("resetting the partition and reading the slots");
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;
    read_reg(8'h20, value);
    check("chain 0 slot 0 key after reset", value, 32'd0);
    read_reg(8'h60, value);
    check("chain 0 slot 0 h_I after reset", value, 32'd0);
    read_reg(8'ha3 + 8'h10, value);
    check("chain 1 slot 3 h_Q after reset", value, 32'd0);
    write_reg(8'h61, 32'h0000_1234);
    read_reg(8'h21, value);
    check("chain 0 slot 1 key after an h_I write", value, 32'd0);
    read_reg(8'h61, value);
    check("chain 0 slot 1 h_I after an h_I write", value, 32'h0000_1234);
    read_reg(8'ha1, value);
    check("chain 0 slot 1 h_Q after an h_I write", value, 32'd0);
    read_reg(8'h01, status);
    check("status after reset", status, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
