// Correlation peak search

module ec_est_peak
  import ec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [3:0]   active,
  input  logic [31:0]  peak_floor,

  // correlation words from the four lanes
  input  logic [3:0]   corr_valid,
  input  logic [7:0]   corr_ref,
  input  logic [31:0]  corr_delay,
  input  logic [15:0]  corr_exponent,
  input  logic [3:0]   corr_last,
  input  logic [127:0] word,

  // atom and Gram result words, held for the controller while no pass runs
  input  logic [3:0]   result_valid,
  input  logic [7:0]   result_index,
  output logic [511:0] held_words,

  // support of every chain
  input  logic [63:0]  key_valid,
  input  logic [127:0] key_ref,
  input  logic [511:0] key_delay,
  input  logic [15:0]  ref_full,

  // The squarer serves a regressor sample in every cycle that holds one, and the candidate walk waits.
  input  logic         hold,
  input  logic [31:0]  sample,
  output logic [31:0]  power,

  output logic [3:0]   found,
  output logic [7:0]   best_ref,
  output logic [31:0]  best_delay,
  output logic         idle
);

  // Two complete words can arrive back to back when a sub-pass spans two delays, so lanes then get a second buffer.
  localparam int DEPTH = (NUM_CORRELATORS > 4) ? 2 : 1;

  // per-lane word buffers
  logic [31:0] buffer_word [4][DEPTH][4];
  logic [7:0]  buffer_delay [4][DEPTH];
  logic [3:0]  buffer_exponent [4][DEPTH];
  logic [1:0]  buffer_count [4];
  logic        write_slot [4];
  logic        read_slot [4];

  // candidate walk
  logic        scanning;
  logic        scan_step;
  logic [1:0]  scan_lane;
  logic [1:0]  scan_ref;
  logic        scan_slot;
  logic        pick_valid;
  logic [1:0]  pick_lane;
  logic [31:0] candidate;
  logic [7:0]  candidate_delay;
  logic        in_support;

  // tags beside the squarer
  logic [3:0]  tag_valid;
  logic [1:0]  tag_lane [4];
  logic [1:0]  tag_ref [4];
  logic [7:0]  tag_delay [4];
  logic [3:0]  tag_exponent [4];
  logic        tag_skip [4];
  logic [31:0] square_input;
  logic [31:0] scaled;
  logic        qualifies;
  logic        better;

  logic [31:0] best_power [4];
  logic [1:0]  best_lane_ref [4];
  logic [7:0]  best_lane_delay [4];

  // capture words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        buffer_count[lane] <= '0;
        write_slot[lane] <= 1'b0;
        read_slot[lane] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (result_valid[lane] && active[lane]) begin
          buffer_word[lane][0][result_index[2*lane +: 2]] <= word[32*lane +: 32];
        end
        if (corr_valid[lane] && active[lane]) begin
          buffer_word[lane][DEPTH == 2 ? 32'(write_slot[lane]) : 0][corr_ref[2*lane +: 2]] <= word[32*lane +: 32];
          if (corr_last[lane]) begin
            buffer_delay[lane][DEPTH == 2 ? 32'(write_slot[lane]) : 0] <= corr_delay[8*lane +: 8];
            buffer_exponent[lane][DEPTH == 2 ? 32'(write_slot[lane]) : 0] <= corr_exponent[4*lane +: 4];
            write_slot[lane] <= (DEPTH == 2) ? ~write_slot[lane] : 1'b0;
          end
        end
        if (corr_valid[lane] && active[lane] && corr_last[lane] && !(scan_step && scan_ref == 2'd3 && scan_lane == 2'(lane))) begin
          buffer_count[lane] <= buffer_count[lane] + 2'd1;
        end else if (!(corr_valid[lane] && active[lane] && corr_last[lane]) && scan_step && scan_ref == 2'd3 && scan_lane == 2'(lane)) begin
          buffer_count[lane] <= buffer_count[lane] - 2'd1;
        end
        if (scan_step && scan_ref == 2'd3 && scan_lane == 2'(lane)) begin
          read_slot[lane] <= (DEPTH == 2) ? ~read_slot[lane] : 1'b0;
        end
      end
    end
  end

  assign scan_step = scanning & ~hold;

  // pick the next lane with a complete word
  always_comb begin
    pick_valid = 1'b0;
    pick_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (buffer_count[lane] != 2'd0) begin
        pick_valid = 1'b1;
        pick_lane = 2'(lane);
      end
    end
  end

  // check the support of the candidate
  always_comb begin
    candidate = buffer_word[scan_lane][DEPTH == 2 ? 32'(scan_slot) : 0][scan_ref];
    candidate_delay = buffer_delay[scan_lane][DEPTH == 2 ? 32'(scan_slot) : 0];
    in_support = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      if (key_valid[16*scan_lane + slot] && key_ref[32*scan_lane + 2*slot +: 2] == scan_ref && key_delay[128*scan_lane + 8*slot +: 8] == candidate_delay) begin
        in_support = 1'b1;
      end
    end
  end

  // walk the four candidates of a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_lane <= '0;
      scan_ref <= '0;
      scan_slot <= 1'b0;
      tag_valid <= '0;
    end else begin
      if (!scanning) begin
        if (pick_valid) begin
          scanning <= 1'b1;
          scan_lane <= pick_lane;
          scan_slot <= read_slot[pick_lane];
          scan_ref <= 2'd0;
        end
      end else if (scan_step) begin
        scan_ref <= scan_ref + 2'd1;
        if (scan_ref == 2'd3) begin
          scanning <= 1'b0;
        end
      end
      tag_valid <= {tag_valid[2:0], scan_step};
    end
  end

  always_ff @(posedge clk) begin
    tag_lane[0] <= scan_lane;
    tag_ref[0] <= scan_ref;
    tag_delay[0] <= candidate_delay;
    tag_exponent[0] <= buffer_exponent[scan_lane][DEPTH == 2 ? 32'(scan_slot) : 0];
    tag_skip[0] <= in_support | ref_full[4*scan_lane + 32'(scan_ref)];
    for (int stage = 1; stage < 4; stage++) begin
      tag_lane[stage] <= tag_lane[stage-1];
      tag_ref[stage] <= tag_ref[stage-1];
      tag_delay[stage] <= tag_delay[stage-1];
      tag_exponent[stage] <= tag_exponent[stage-1];
      tag_skip[stage] <= tag_skip[stage-1];
    end
  end

  // register the squarer input
  always_ff @(posedge clk) begin
    square_input <= scan_step ? candidate : sample;
  end

  ec_est_square u_square (
    .clk   (clk),
    .re    (square_input[15:0]),
    .im    (square_input[31:16]),
    .power (power)
  );

  // The floor is compared after removing the block exponent, which equals comparing against PEAK_FLOOR << 2s.
  always_comb begin
    scaled = power >> {tag_exponent[3], 1'b0};
    qualifies = !tag_skip[3] && (scaled >= peak_floor);
    better = !found[tag_lane[3]] || (power > best_power[tag_lane[3]]) || ((power == best_power[tag_lane[3]]) && ({tag_delay[3], tag_ref[3]} < {best_lane_delay[tag_lane[3]], best_lane_ref[tag_lane[3]]}));
  end

  // keep the best candidate of each chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        best_power[lane] <= '0;
        best_lane_ref[lane] <= '0;
        best_lane_delay[lane] <= '0;
      end
    end else if (clear) begin
      found <= '0;
    end else if (tag_valid[3] && qualifies && better) begin
      found[tag_lane[3]] <= 1'b1;
      best_power[tag_lane[3]] <= power;
      best_lane_ref[tag_lane[3]] <= tag_ref[3];
      best_lane_delay[tag_lane[3]] <= tag_delay[3];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      best_ref[2*lane +: 2] = best_lane_ref[lane];
      best_delay[8*lane +: 8] = best_lane_delay[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 4; index++) begin
        held_words[128*lane + 32*index +: 32] = buffer_word[lane][0][index];
      end
    end
  end

  assign idle = !scanning && (tag_valid == '0) && (buffer_count[0] == 2'd0) && (buffer_count[1] == 2'd0) && (buffer_count[2] == 2'd0) && (buffer_count[3] == 2'd0);

endmodule
