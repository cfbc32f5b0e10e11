// Lane live canceller

module ec_lane_canceller (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [127:0]      ref_data,
  input  logic              ref_valid,
  input  logic [31:0]       rx_data,
  input  logic              rx_valid,
  input  logic              cancel_enable,
  input  logic              commit_request,
  input  logic [27:0]       tap_valid,
  input  logic [27:0][7:0]  tap_delay,
  input  logic [27:0][17:0] tap_re,
  input  logic [27:0][17:0] tap_im,
  input  logic [27:0]       shadow_valid,
  input  logic [27:0][7:0]  shadow_delay,
  output logic              commit,
  output logic              commit_done,
  output logic              commit_applied,
  output logic [2:0]        phase,
  output logic [127:0]      operand_x,
  output logic [27:0]       delay0_hot,
  output logic [27:0]       delay1_hot,
  output logic [31:0]       res_data,
  output logic              res_valid,
  output logic [31:0]       error_data
);

  // Phase 0 is the cycle in which the live word sits in the input register. The products of sample
  // m+1 read their taps in phase 7 of period m-1 and phases 0 to 6 of period m, and the tap values
  // travel with the operands. The bank is copied only at the end of phase 6, which keeps every
  // product of one sample on one tap set.

  logic [2:0]  phase_count;
  logic        in_step;
  logic        in_step_late;
  logic [7:0]  write_addr;
  logic [8:0]  written;
  logic [8:0]  reach;
  logic [2:0]  phase_next;
  logic [7:0]  target_next;
  logic [8:0]  reach_next;
  logic        written_step;
  logic        commit_pending;
  logic [1:0]  commit_wait;
  logic        idle_now;
  logic        pause;
  logic        empty;

  logic signed [41:0] product_re [4];
  logic signed [41:0] product_im [4];

  // Hold phase 6 until the first live word after reset, which then finds its delay-0 operand waiting
  // and an empty sum. Live words come a whole number of periods apart, so the count then runs on
  // through pauses in the stream.
  assign phase = ref_valid ? 3'd0 : in_step ? phase_count : 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_count <= 3'd0;
      in_step <= 1'b0;
    end else begin
      phase_count <= phase + 3'd1;
      in_step <= in_step | ref_valid;
    end
  end

  // A phase 0 without a live word opens an empty period. Its window serves the sample after the
  // pause, so slot 0 is read again in phase 0 and a delay-1 entry takes the held word in its own slot.
  assign idle_now = in_step & (phase == 3'd0) & ~ref_valid;
  assign empty = (phase == 3'd0) ? idle_now : pause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause <= 1'b0;
    end else if (phase == 3'd0) begin
      pause <= idle_now;
    end else if (phase == 3'd6) begin
      pause <= 1'b0;
    end
  end

  // count written history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      written <= 9'd0;
    end else if (ref_valid) begin
      write_addr <= write_addr + 8'd1;
      if (!written[8]) begin
        written <= written + 9'd1;
      end
    end
  end

  // In phase 7 the next live word is not yet written, and the target sample lies one further ahead.
  assign reach = written + 9'(phase == 3'd7);

  // Plan each history read one cycle ahead, so the macro address comes straight from a register.
  assign phase_next = (in_step | ref_valid) ? phase + 3'd1 : 3'd6;
  assign target_next = write_addr + 8'(ref_valid) + 8'(phase_next == 3'd7);
  assign written_step = ref_valid & ~written[8];
  assign reach_next = written + 9'(written_step) + 9'(phase_next == 3'd7);

  // hold a commit until the bank boundary
  assign commit = commit_pending & (phase == 3'd6);

  // Mark the first live word served by the new bank. The window already running at the commit
  // closes at the next phase 0, so that one is passed over unless it was empty.
  assign commit_applied = (commit_wait == 2'd1) & ref_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wait <= 2'd0;
    end else if (commit) begin
      commit_wait <= in_step ? 2'd2 : 2'd1;
    end else if (commit_applied) begin
      commit_wait <= 2'd0;
    end else if (commit_wait == 2'd2 && phase == 3'd0) begin
      commit_wait <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      commit_pending <= (commit_pending & ~commit) | commit_request;
      commit_done <= commit;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_ref
    logic [7:0]        entry_valid;
    logic [7:0][7:0]   entry_delay;
    logic [7:0][17:0]  entry_re;
    logic [7:0][17:0]  entry_im;
    logic [7:0]        hot0;
    logic [7:0]        hot1;
    logic [7:0]        history;
    logic              any0;
    logic              any1;
    logic [2:0]        index0;
    logic [2:0]        index1;
    logic [2:0]        slot;
    logic              swap;
    logic [2:0]        select;
    logic [7:0]        select_delay;
    logic              select_reach;
    logic              select_enable;
    logic              select_live;
    logic              select_held;
    logic              write;
    logic [7:0]        sram_addr;
    logic              view0_hot;
    logic              view6_hot;
    logic [7:0]        view0_delay;
    logic [7:0]        view6_delay;
    logic              view0_history;
    logic              view6_history;
    logic              plan_read;
    logic [7:0]        plan_delay;
    logic              read_planned;
    logic [7:0]        read_addr;
    logic [31:0]       sram_rdata;
    logic              sram_rvalid;
    logic [31:0]       held_x;
    logic              held_clk;

    logic              stage_a_enable;
    logic              stage_a_live;
    logic              stage_a_held;
    logic signed [17:0] stage_a_re;
    logic signed [17:0] stage_a_im;

    logic              operand_live;
    logic [31:0]       operand_hist;
    logic signed [17:0] operand_re;
    logic signed [18:0] operand_sum;
    logic signed [18:0] operand_diff;
    logic [31:0]       operand_b;
    logic signed [26:0] p0_high;
    logic signed [27:0] p0_low;
    logic signed [26:0] p1_high;
    logic signed [27:0] p1_low;
    logic signed [26:0] p2_high;
    logic signed [27:0] p2_low;

    // classify the entries
    for (genvar e = 0; e < 7; e++) begin : g_entry
      assign entry_valid[e] = tap_valid[7 * r + e];
      assign entry_delay[e] = tap_delay[7 * r + e];
      assign entry_re[e] = tap_re[7 * r + e];
      assign entry_im[e] = tap_im[7 * r + e];
    end

    // Add an eighth, empty entry to keep every select inside the arrays.
    assign entry_valid[7] = 1'b0;
    assign entry_delay[7] = 8'd0;
    assign entry_re[7] = 18'd0;
    assign entry_im[7] = 18'd0;

    for (genvar e = 0; e < 8; e++) begin : g_class
      assign hot0[e] = entry_valid[e] & (entry_delay[e] == 8'd0);
      assign hot1[e] = entry_valid[e] & (entry_delay[e] == 8'd1);
      assign history[e] = entry_valid[e] & (|entry_delay[e][7:1]);
    end

    assign any0 = |hot0[6:0];
    assign any1 = |hot1[6:0];
    assign index0 = {hot0[4] | hot0[5] | hot0[6], hot0[2] | hot0[3] | hot0[6], hot0[1] | hot0[3] | hot0[5]};
    assign index1 = {hot1[4] | hot1[5] | hot1[6], hot1[2] | hot1[3] | hot1[6], hot1[1] | hot1[3] | hot1[5]};

    assign delay0_hot[7 * r +: 7] = hot0[6:0];
    assign delay1_hot[7 * r +: 7] = hot1[6:0];

    // Read entry 6 in the slot of the delay-0 entry when that is another entry, because entry 6 would
    // otherwise reach the multiplier in phase 0 together with the delay-0 product.
    assign slot = (phase == 3'd7 || phase == 3'd0) ? 3'd0 : phase;
    assign swap = (slot < 3'd6) & hot0[slot] & ~hot0[6];

    always_comb begin
      select = swap ? 3'd6 : slot;
      if (phase == 3'd0 && !empty) begin
        select = index1;
      end else if (phase == 3'd6) begin
        select = any0 ? index0 : 3'd6;
      end
    end

    assign select_delay = entry_delay[select];
    assign select_reach = {1'b0, select_delay} <= reach;
    assign select_live = (phase == 3'd6) & any0;
    assign select_held = ((phase == 3'd0) & ~empty) | (empty & hot1[select]);

    always_comb begin
      select_enable = history[select] & select_reach;
      if (select_held) begin
        select_enable = (phase == 3'd0 && !empty) ? any1 : 1'b1;
      end else if (select_live) begin
        select_enable = 1'b1;
      end
    end

    // The read planned in phase 6 for phase 7 opens the next sample, which already sees a bank
    // committed at the end of phase 6; entries 0 and 6 are the only ones that slot can read.
    assign view0_delay = commit ? shadow_delay[7 * r] : entry_delay[0];
    assign view6_delay = commit ? shadow_delay[7 * r + 6] : entry_delay[6];
    assign view0_hot = (commit ? shadow_valid[7 * r] : entry_valid[0]) & (view0_delay == 8'd0);
    assign view6_hot = (commit ? shadow_valid[7 * r + 6] : entry_valid[6]) & (view6_delay == 8'd0);
    assign view0_history = (commit ? shadow_valid[7 * r] : entry_valid[0]) & (|view0_delay[7:1]);
    assign view6_history = (commit ? shadow_valid[7 * r + 6] : entry_valid[6]) & (|view6_delay[7:1]);

    // plan the history read
    always_comb begin
      plan_read = 1'b0;
      plan_delay = entry_delay[phase_next];
      if (phase_next == 3'd0) begin
        plan_delay = (hot0[0] & ~hot0[6]) ? entry_delay[6] : entry_delay[0];
        plan_read = (hot0[0] & ~hot0[6]) ? history[6] : history[0];
      end else if (phase_next == 3'd7) begin
        plan_delay = (view0_hot & ~view6_hot) ? view6_delay : view0_delay;
        plan_read = (view0_hot & ~view6_hot) ? view6_history : view0_history;
      end else if (phase_next == 3'd6) begin
        plan_delay = entry_delay[6];
        plan_read = history[6] & ~any0;
      end else begin
        if (hot0[phase_next] & ~hot0[6]) begin
          plan_delay = entry_delay[6];
          plan_read = history[6];
        end else begin
          plan_read = history[phase_next];
        end
      end
      plan_read = plan_read & ({1'b0, plan_delay} <= reach_next);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_planned <= 1'b0;
      end else begin
        read_planned <= plan_read;
      end
    end

    always_ff @(posedge clk) begin
      read_addr <= target_next - plan_delay;
    end

    // access the reference history
    assign write = ref_valid;
    assign sram_addr = write ? write_addr : read_addr;

    ec_sram_256x32 u_history (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write | read_planned),
      .write   (write),
      .addr    (sram_addr),
      .wdata   (ref_data[32 * r +: 32]),
      .rdata   (sram_rdata),
      .rvalid  (sram_rvalid)
    );

    // Clear the held word in reset, so the first delay-1 product sees an empty history.
    ec_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (ref_valid | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (!rst_n) begin
        held_x <= 32'd0;
      end else begin
        held_x <= ref_data[32 * r +: 32];
      end
    end

    // pick the tap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_a_enable <= 1'b0;
        stage_a_live <= 1'b0;
        stage_a_held <= 1'b0;
      end else begin
        stage_a_enable <= select_enable;
        stage_a_live <= select_live;
        stage_a_held <= select_held;
      end
    end

    always_ff @(posedge clk) begin
      stage_a_re <= select_enable ? $signed(entry_re[select]) : 18'sd0;
      stage_a_im <= select_enable ? $signed(entry_im[select]) : 18'sd0;
    end

    // form the operands
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_live <= 1'b0;
      end else begin
        operand_live <= stage_a_live;
      end
    end

    // Drop the slot-0 operand read for a live word that did not come.
    always_ff @(posedge clk) begin
      if (idle_now) begin
        operand_hist <= 32'd0;
        operand_re <= 18'sd0;
        operand_sum <= 19'sd0;
        operand_diff <= 19'sd0;
      end else begin
        operand_hist <= (stage_a_held & stage_a_enable) ? held_x : sram_rdata;
        operand_re <= stage_a_re;
        operand_sum <= 19'(stage_a_re) + 19'(stage_a_im);
        operand_diff <= 19'(stage_a_im) - 19'(stage_a_re);
      end
    end

    // Take the delay-0 sample straight from the input register, to keep the receive path short. The
    // history operand is zero in that cycle, because no read was issued for it.
    assign operand_b = operand_hist | (ref_data[32 * r +: 32] & {32{operand_live}});
    assign operand_x[32 * r +: 32] = operand_b;

    ec_lane_cmul u_cmul (
      .clk     (clk),
      .a_re    (operand_re),
      .a_sum   (operand_sum),
      .a_diff  (operand_diff),
      .b_re    (operand_b[15:0]),
      .b_im    (operand_b[31:16]),
      .p0_high (p0_high),
      .p0_low  (p0_low),
      .p1_high (p1_high),
      .p1_low  (p1_low),
      .p2_high (p2_high),
      .p2_low  (p2_low)
    );

    // join the halves
    assign product_re[r] = (42'(p1_high) <<< 8) + 42'(p1_low) - (42'(p0_high) <<< 8) - 42'(p0_low);
    assign product_im[r] = (42'(p1_high) <<< 8) + 42'(p1_low) + (42'(p2_high) <<< 8) + 42'(p2_low);
  end

  // Sum the four products in the cycle that joins their halves, so that only the sum is registered.
  logic signed [41:0] product_sum_re;
  logic signed [41:0] product_sum_im;
  logic signed [41:0] echo_re;
  logic signed [41:0] echo_im;

  always_ff @(posedge clk) begin
    product_sum_re <= product_re[0] + product_re[1] + product_re[2] + product_re[3];
    product_sum_im <= product_im[0] + product_im[1] + product_im[2] + product_im[3];
  end

  // Products leave the multipliers two cycles after their operands. Phase 3 therefore opens a
  // sample's sum, and phase 2 brings its delay-0 products.
  // Keep the sum empty until the first live word after reset has passed the multipliers, because the
  // products of the waiting delay-0 operand before it carry no sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_step_late <= 1'b0;
    end else begin
      in_step_late <= in_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_step_late) begin
      echo_re <= 42'sd0;
      echo_im <= 42'sd0;
    end else if (phase == 3'd3) begin
      echo_re <= product_sum_re;
      echo_im <= product_sum_im;
    end else begin
      echo_re <= echo_re + product_sum_re;
      echo_im <= echo_im + product_sum_im;
    end
  end

  // delay the receive sample
  logic [31:0]        rx_stage4_n;
  logic [31:0]        rx_stage5;
  logic [31:0]        rx_stage6;
  logic               valid_stage4;
  logic               valid_stage5;
  logic               valid_stage6;
  logic               cancel_stage4;
  logic               cancel_stage5;
  logic               cancel_stage6;
  logic signed [41:0] cancel_re;
  logic signed [41:0] cancel_im;
  logic signed [41:0] base_re;
  logic signed [41:0] base_im;
  logic signed [41:0] sum_re;
  logic signed [41:0] sum_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage4 <= 1'b0;
      valid_stage5 <= 1'b0;
      valid_stage6 <= 1'b0;
    end else begin
      valid_stage4 <= rx_valid;
      valid_stage5 <= valid_stage4;
      valid_stage6 <= valid_stage5;
    end
  end

  // Take cancel enable with the sample as it enters the lane. Stage 4 holds the sample inverted, so
  // that stage 5 takes the flop's inverted output without an inverter.
  always_ff @(posedge clk) begin
    rx_stage4_n <= ~rx_data;
    rx_stage5 <= ~rx_stage4_n;
    rx_stage6 <= rx_stage5;
    cancel_stage4 <= cancel_enable;
    cancel_stage5 <= cancel_stage4;
    cancel_stage6 <= cancel_stage5;
  end

  // Subtract the echo whatever the enable, because tracking takes its error from the active taps
  // while the lane passes the receive word through.
  assign base_re = 42'($signed(rx_stage5[15:0])) <<< 15;
  assign base_im = 42'($signed(rx_stage5[31:16])) <<< 15;
  assign sum_re = base_re - echo_re - product_sum_re;
  assign sum_im = base_im - echo_im - product_sum_im;

  always_ff @(posedge clk) begin
    cancel_re <= sum_re;
    cancel_im <= sum_im;
  end

  // round and saturate
  logic [15:0] round_re;
  logic [15:0] round_im;
  logic [31:0] res_data_n;
  logic [31:0] error_data_n;

  ec_lane_round #(
    .IN_WIDTH  (42),
    .SHIFT     (15),
    .OUT_WIDTH (16)
  ) u_round_re (
    .value  (cancel_re),
    .result (round_re)
  );

  ec_lane_round #(
    .IN_WIDTH  (42),
    .SHIFT     (15),
    .OUT_WIDTH (16)
  ) u_round_im (
    .value  (cancel_im),
    .result (round_im)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_stage6;
    end
  end

  // Hold the residual and the error inverted, so that the flops' inverted outputs drive the pins.
  // With the enable at 0 the residual is the receive word itself.
  always_ff @(posedge clk) begin
    res_data_n <= ~(cancel_stage6 ? {round_im, round_re} : rx_stage6);
    error_data_n <= ~{round_im, round_re};
  end

  assign res_data = ~res_data_n;
  assign error_data = ~error_data_n;

endmodule
