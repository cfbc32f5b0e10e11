// Lane acquisition

module ec_lane_acq
  import ec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // broadcast
  input  logic [127:0]      bc_data,
  input  logic              bc_valid,
  input  logic [9:0]        bc_pos,
  input  logic              bc_first,
  input  logic              bc_last,
  input  logic [1:0]        bc_op,
  // live receive stream
  input  logic [31:0]       rx_data,
  input  logic              rx_valid,
  input  logic              mark,
  // commands
  input  logic              capture_cmd,
  input  logic              pass_cmd,
  input  logic              atom_cmd,
  input  logic              gram_cmd,
  input  logic              residual_cmd,
  input  logic              track_cmd,
  input  logic [1:0]        atom_ref,
  input  logic [7:0]        atom_delay,
  input  logic [2:0]        gram_count,
  input  logic [3:0][1:0]   gram_ref,
  input  logic [3:0][7:0]   gram_delay,
  input  logic [7:0]        residual_delay,
  input  logic              residual_first,
  input  logic              residual_last,
  input  logic              residual_chained,
  input  logic [2:0]        residual_count,
  input  logic [3:0][1:0]   residual_ref,
  input  logic [3:0][17:0]  residual_re,
  input  logic [3:0][17:0]  residual_im,
  // canceller
  input  logic              commit_done,
  input  logic [2:0]        phase,
  input  logic [127:0]      operand_x,
  input  logic [27:0]       tap_valid,
  input  logic [27:0]       delay0_hot,
  input  logic [27:0]       delay1_hot,
  input  logic [31:0]       error_data,
  input  logic              res_valid,
  // host reads of the correlation buffer
  input  logic              corr_read,
  input  logic [9:0]        corr_index,
  output logic              corr_done,
  output logic [31:0]       corr_value,
  // link and status
  output logic [31:0]       le_data,
  output logic              le_valid,
  output logic [3:0]        block_exponent,
  output logic              capture_armed,
  output logic              busy
);

  localparam int N = NUM_CORRELATORS;
  localparam int SWEEP_CORRS = (N < 4) ? N : 4;
  localparam int GRAM_SLOTS = SWEEP_CORRS;
  localparam int NUM_SUBPASSES = (NUM_CANDIDATES + N - 1) / N;
  localparam logic [9:0] LAST_SUB = 10'(NUM_SUBPASSES - 1);
  localparam int PIPE = 4;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    PASS,
    ATOM,
    GRAM,
    RESIDUAL
  } mode_t;

  typedef enum logic [2:0] {
    MSG_DONE,
    MSG_CORR,
    MSG_ATOM,
    MSG_GRAM,
    MSG_REGRESSOR
  } message_t;

  mode_t       mode;
  logic        finishing;
  logic        corr_clk;
  logic        corr_clock_on;

  logic        pass_word;
  logic        sweep_word;
  logic        in_pass;
  logic        in_atom;
  logic        in_gram;
  logic        in_residual;
  logic [31:0] ref_word [4];

  // derive the block exponent
  function automatic logic [3:0] exponent_of(input logic [16:0] magnitude);
    logic [4:0] length;
    length = 5'd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    if (length > 5'd15) begin
      return 4'd0;
    end
    return 4'(5'd15 - length);
  endfunction

  function automatic logic [16:0] magnitude_of(input logic [15:0] value);
    return value[15] ? 17'd0 - 17'($signed(value)) : 17'(value);
  endfunction

  function automatic logic [31:0] saturate_result(input logic signed [41:0] acc);
    logic signed [32:0] shifted;
    shifted = 33'(acc >>> 9);
    if (shifted[32] != shifted[31]) begin
      return shifted[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return shifted[31:0];
  endfunction

  function automatic logic [31:0] saturate_energy(input logic signed [41:0] acc);
    logic signed [32:0] shifted;
    shifted = 33'(acc >>> 9);
    if (shifted[32]) begin
      return 32'd0;
    end
    return shifted[31:0];
  endfunction

  for (genvar r = 0; r < 4; r++) begin : g_ref_word
    assign ref_word[r] = bc_data[32 * r +: 32];
  end

  // Decode the mode again one cycle late for the datapath; a stream starts at least eight cycles
  // after its command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pass <= 1'b0;
      in_atom <= 1'b0;
      in_gram <= 1'b0;
      in_residual <= 1'b0;
    end else begin
      in_pass <= mode == PASS;
      in_atom <= mode == ATOM;
      in_gram <= mode == GRAM;
      in_residual <= mode == RESIDUAL;
    end
  end

  assign pass_word = bc_valid & (bc_op == BC_PASS) & in_pass;
  assign sweep_word = bc_valid & (bc_op == BC_SWEEP) & (in_atom | in_gram | in_residual);
  assign busy = mode != IDLE;

  // place the snapshot memories
  logic        rxsnap_enable;
  logic        rxsnap_write;
  logic [7:0]  rxsnap_addr;
  logic [63:0] rxsnap_wdata;
  logic [63:0] rxsnap_rdata;
  logic        rxsnap_rvalid;
  logic        ressnap_enable;
  logic        ressnap_write;
  logic [7:0]  ressnap_addr;
  logic [63:0] ressnap_wdata;
  logic [63:0] ressnap_rdata;
  logic        ressnap_rvalid;
  logic        corrbuf_enable;
  logic        corrbuf_write;
  logic [7:0]  corrbuf_addr;
  logic [127:0] corrbuf_wdata;
  logic [127:0] corrbuf_rdata;
  logic        corrbuf_rvalid;

  ec_sram_256x64 u_received (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (rxsnap_enable),
    .write   (rxsnap_write),
    .addr    (rxsnap_addr),
    .wdata   (rxsnap_wdata),
    .rdata   (rxsnap_rdata),
    .rvalid  (rxsnap_rvalid)
  );

  ec_sram_256x64 u_residual (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (ressnap_enable),
    .write   (ressnap_write),
    .addr    (ressnap_addr),
    .wdata   (ressnap_wdata),
    .rdata   (ressnap_rdata),
    .rvalid  (ressnap_rvalid)
  );

  ec_sram_256x128 u_correlations (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (corrbuf_enable),
    .write   (corrbuf_write),
    .addr    (corrbuf_addr),
    .wdata   (corrbuf_wdata),
    .rdata   (corrbuf_rdata),
    .rvalid  (corrbuf_rvalid)
  );

  // request messages
  logic        message_pending;
  message_t    message_kind;
  logic        message_request;
  message_t    message_request_kind;
  logic        commit_pending;
  logic        regressor_pending;
  logic        tx_start;
  logic        tx_busy;
  logic        tx_fetch;
  logic [4:0]  tx_fetch_index;
  logic [4:0]  tx_length;
  logic [31:0] tx_word;
  message_t    tx_kind;
  logic [4:0]  word_index;
  logic        message_idle;
  logic        host_grant;

  // capture the snapshots
  logic        capture_active;
  logic [8:0]  capture_count;
  logic        capture_sample;
  logic [31:0] capture_y_even_n;
  logic [31:0] capture_r_even;
  logic [31:0] capture_r;
  logic [16:0] magnitude;
  logic        capture_end;

  for (genvar part = 0; part < 2; part++) begin : g_halve
    logic signed [16:0] halved;
    assign halved = (17'($signed(rx_data[16 * part +: 16])) + 17'sd1) >>> 1;
    assign capture_r[16 * part +: 16] = halved[15:0];
  end

  assign capture_sample = rx_valid & (capture_active | (capture_armed & mark));
  assign capture_end = capture_sample & (capture_count == 9'd511);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_armed <= 1'b0;
      capture_active <= 1'b0;
      capture_count <= 9'd0;
    end else begin
      if (capture_cmd) begin
        capture_armed <= 1'b1;
      end else if (capture_sample) begin
        capture_armed <= 1'b0;
      end
      if (capture_sample) begin
        capture_active <= ~capture_end;
        capture_count <= capture_count + 9'd1;
      end else if (capture_cmd) begin
        capture_count <= 9'd0;
      end
    end
  end

  // Keep the even sample inverted, so that the flop's inverted output drives the macro directly.
  always_ff @(posedge clk) begin
    if (capture_sample && !capture_count[0]) begin
      capture_y_even_n <= ~rx_data;
      capture_r_even <= capture_r;
    end
  end

  // follow the sub-pass
  logic [9:0]  pass_index;
  logic [9:0]  pass_index_now;
  logic [7:0]  high_delay;
  logic [7:0]  high_delay_now;
  logic [11:0] sub_base;
  logic [9:0]  pass_sub;
  logic [3:0]  pass_exponent;
  logic [31:0] residual8_now;
  logic [31:0] residual8_prev;
  logic        pass_pop;

  assign pass_index_now = bc_first ? 10'd0 : pass_index;
  assign high_delay_now = bc_first ? 8'd255 - bc_pos[7:0] : high_delay;
  // Count sub-passes here, because the broadcast sub-pass index has room for 256 only.
  always_ff @(posedge clk) begin
    if (pass_cmd) begin
      pass_sub <= 10'd0;
      sub_base <= 12'd0;
    end else if (pass_word && bc_last) begin
      pass_sub <= pass_sub + 10'd1;
      sub_base <= sub_base + 12'(N);
    end
  end

  assign pass_pop = pass_word & (pass_index_now < 10'd512);

  always_ff @(posedge clk) begin
    if (pass_word) begin
      pass_index <= pass_index_now + 10'd1;
      high_delay <= high_delay_now;
      residual8_prev <= residual8_now;
    end
  end

  // locate the sweep samples
  logic [10:0] atom_n;
  logic        atom_in;
  logic        atom_enable;
  logic [10:0] residual_n;
  logic        residual_in;
  logic        residual_enable;
  logic [2:0][31:0] atom_hold;
  logic        copy_enable;
  logic        copy_write;
  logic [7:0]  chain_gap;
  logic        chain_near;
  logic [31:0] near_sample;

  // A chained residual sweep copies its higher group's reference like an atom sweep.
  assign atom_n = 11'(bc_pos) + 11'(atom_delay) - 11'd255;
  assign atom_in = ~atom_n[10] & ~atom_n[9];
  assign atom_enable = sweep_word & in_atom & atom_in;
  assign copy_enable = sweep_word & (in_atom | (in_residual & residual_chained)) & atom_in;
  assign copy_write = copy_enable & (atom_n[1:0] == 2'd3);
  assign residual_n = 11'(bc_pos) + 11'(residual_delay) - 11'd255;
  assign residual_in = ~residual_n[10] & ~residual_n[9];
  assign residual_enable = sweep_word & in_residual & residual_in;

  // stream the snapshots
  logic        received_restart;
  logic        received_pop;
  logic [31:0] received_head;
  logic        received_read;
  logic [7:0]  received_read_addr;
  logic        received_grant;
  logic        residual_restart;
  logic        residual_pop;
  logic [31:0] residual_head;
  logic        residual_read;
  logic [7:0]  residual_read_addr;
  logic        residual_grant;
  logic        residual_write;
  logic [7:0]  residual_write_addr;
  logic [63:0] residual_write_data;

  assign received_restart = atom_cmd | (residual_cmd & residual_first);
  assign residual_restart = pass_cmd | (residual_cmd & ~residual_first);
  assign received_pop = atom_enable | (residual_enable & residual_first);
  assign residual_pop = pass_pop | (residual_enable & ~residual_first);
  assign residual8_now = residual_head;

  ec_lane_stream u_received_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (received_restart),
    .convert   (1'b0),
    .shift     (4'd0),
    .pop       (received_pop),
    .head      (received_head),
    .read      (received_read),
    .read_addr (received_read_addr),
    .grant     (received_grant),
    .rdata     (rxsnap_rdata)
  );

  ec_lane_stream u_residual_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (residual_restart),
    .convert   (mode == PASS),
    .shift     (pass_exponent),
    .pop       (residual_pop),
    .head      (residual_head),
    .read      (residual_read),
    .read_addr (residual_read_addr),
    .grant     (residual_grant),
    .rdata     (ressnap_rdata)
  );

  // Give capture writes the snapshot ports first, and residual write-back before stream reads.
  assign received_grant = received_read & ~(capture_sample & capture_count[0]) & ((mode == ATOM) | ((mode == RESIDUAL) & residual_first));
  assign rxsnap_enable = (capture_sample & capture_count[0]) | received_grant;
  assign rxsnap_write = capture_sample & capture_count[0];
  assign rxsnap_addr = rxsnap_write ? capture_count[8:1] : received_read_addr;
  assign rxsnap_wdata = {rx_data, ~capture_y_even_n};

  assign residual_grant = residual_read & ~(capture_sample & capture_count[0]) & ~residual_write & ((mode == PASS) | ((mode == RESIDUAL) & ~residual_first));
  assign ressnap_enable = (capture_sample & capture_count[0]) | residual_write | residual_grant;
  assign ressnap_write = (capture_sample & capture_count[0]) | residual_write;
  assign ressnap_addr = (capture_sample & capture_count[0]) ? capture_count[8:1] : residual_write ? residual_write_addr : residual_read_addr;
  assign ressnap_wdata = (capture_sample & capture_count[0]) ? {capture_r, capture_r_even} : residual_write_data;

  // buffer the atom copy
  logic [1:0]            gram_turn;
  logic                  ring_read;
  logic [6:0]            ring_read_word;
  logic [GRAM_SLOTS-1:0] ring_fill;
  logic                  ring_fill_slot;
  logic [GRAM_SLOTS-1:0] gram_active;
  logic [GRAM_SLOTS-1:0] gram_done;
  logic [GRAM_SLOTS-1:0] gram_enable;
  logic [GRAM_SLOTS-1:0] gram_first;
  logic [GRAM_SLOTS-1:0] gram_last;
  logic [31:0]           gram_sample [GRAM_SLOTS];
  logic [GRAM_SLOTS-1:0] ring_want;
  logic [GRAM_SLOTS-1:0] ring_step;
  logic [7:0]            fetch_word_first;
  logic [6:0]            ring_word [GRAM_SLOTS];
  logic [7:0]            copy_words;
  logic                  chain_fetch;

  // count the copied words of a chained sweep
  always_ff @(posedge clk) begin
    if (residual_cmd) begin
      copy_words <= 8'd0;
    end else if (copy_write) begin
      copy_words <= copy_words + 8'd1;
    end
  end

  // Ring 0 reads a chained sweep's copy in any cycle without a copy write, once the word is whole.
  assign chain_fetch = (mode == RESIDUAL) & residual_chained & (fetch_word_first < copy_words) & ~copy_write;

  // Each ring holds two words of the atom copy and reads its next word in its own turn of four.
  // Its first two words arrive within the eight cycles that the link leaves between message and stream.
  for (genvar k = 0; k < GRAM_SLOTS; k++) begin : g_ring
    logic [10:0]       n;
    logic              in_range;
    logic [9:0]        used;
    logic [9:0]        used_next;
    logic [9:0]        used_plus;
    logic              room_idle;
    logic              room_used;
    logic [7:0]        fetch_word;
    logic [1:0][127:0] words;

    assign gram_active[k] = 3'(k) < gram_count;
    assign n = 11'(bc_pos) + 11'(gram_delay[k]) - 11'd255;
    assign in_range = ~n[10] & ~n[9];
    assign gram_enable[k] = sweep_word & in_gram & gram_active[k] & in_range;
    assign gram_first[k] = n[8:0] == 9'd0;
    assign gram_last[k] = n[8:0] == 9'd511;
    assign ring_step[k] = gram_enable[k] | ((k == 0) & residual_enable & residual_chained);
    assign used_next = used + 10'(ring_step[k]);

    // A word may be fetched once the word two places before it has been used up. Both outcomes of
    // this cycle's sample are compared ahead, to keep the broadcast position off the address path.
    assign room_idle = fetch_word <= 8'(used[9:2]) + 8'd1;
    assign room_used = fetch_word <= 8'(used_plus[9:2]) + 8'd1;
    assign used_plus = used + 10'd1;
    assign ring_want[k] = ~fetch_word[7] & (ring_step[k] ? room_used : room_idle) & (((gram_turn == 2'(k)) & (mode == GRAM) & gram_active[k]) | ((k == 0) & chain_fetch));
    assign ring_word[k] = fetch_word[6:0];

    if (k == 0) begin : g_first
      assign fetch_word_first = fetch_word;
    end

    always_ff @(posedge corr_clk) begin
      if (gram_cmd || residual_cmd) begin
        used <= 10'd0;
        fetch_word <= 8'd0;
      end else begin
        used <= used_next;
        if (ring_want[k]) begin
          fetch_word <= fetch_word + 8'd1;
        end
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic         slot_clk;
      logic [127:0] slot_word;

      ec_clock_gate u_gate (
        .clk       (clk),
        .enable    (ring_fill[k] & (ring_fill_slot == 1'(slot))),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= corrbuf_rdata;
      end

      assign words[slot] = slot_word;
    end

    assign gram_sample[k] = words[used[2]][32 * used[1:0] +: 32];
  end

  assign ring_read = |ring_want;

  always_comb begin
    ring_read_word = 7'd0;
    for (int k = 0; k < GRAM_SLOTS; k++) begin
      if (ring_want[k]) begin
        ring_read_word = ring_word[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_turn <= 2'd0;
      ring_fill <= '0;
    end else begin
      gram_turn <= gram_turn + 2'd1;
      ring_fill <= ring_want;
    end
  end

  always_ff @(posedge clk) begin
    ring_fill_slot <= ring_read_word[0];
  end

  // select the correlator operands
  logic [N-1:0]        corr_enable;
  logic [N-1:0]        corr_first;
  logic [N-1:0]        corr_last;
  logic signed [17:0]  corr_a_re [N];
  logic signed [17:0]  corr_a_im [N];
  logic [31:0]         corr_b [N];
  logic signed [41:0]  corr_acc_re [N];
  logic signed [41:0]  corr_acc_im [N];
  logic signed [33:0]  corr_hold_re [N];
  logic signed [33:0]  corr_hold_im [N];

  for (genvar j = 0; j < N; j++) begin : g_corr
    logic [10:0] candidate;
    logic        candidate_ok;
    logic        high;
    logic [1:0]  select_ref;
    logic [31:0] x;

    // find the candidate of this sub-pass
    assign candidate = 11'(sub_base + 12'(j));
    assign candidate_ok = ~candidate[10];
    assign high = candidate[9:2] == high_delay_now;

    always_comb begin
      select_ref = candidate[1:0];
      if (j < SWEEP_CORRS) begin
        if (in_atom) begin
          select_ref = atom_ref;
        end else if (in_gram) begin
          select_ref = gram_ref[j % 4];
        end else if (in_residual) begin
          select_ref = residual_ref[j % 4];
        end
      end
    end

    assign x = ref_word[select_ref];

    always_comb begin
      corr_enable[j] = 1'b0;
      corr_first[j] = 1'b0;
      corr_last[j] = 1'b0;
      corr_a_re[j] = 18'($signed(x[15:0]));
      corr_a_im[j] = -18'($signed(x[31:16]));
      corr_b[j] = high ? residual8_now : residual8_prev;
      if (in_pass) begin
        corr_enable[j] = pass_word & candidate_ok & (high ? (pass_index_now < 10'd512) : (pass_index_now != 10'd0));
        corr_first[j] = high ? (pass_index_now == 10'd0) : (pass_index_now == 10'd1);
        corr_last[j] = high ? (pass_index_now == 10'd511) : (pass_index_now == 10'd512);
      end else if (j >= SWEEP_CORRS) begin
        corr_enable[j] = 1'b0;
      end else if (in_atom) begin
        corr_enable[j] = (j < 2) & atom_enable;
        corr_first[j] = atom_n[8:0] == 9'd0;
        corr_last[j] = atom_n[8:0] == 9'd511;
        corr_b[j] = (j == 0) ? received_head : x;
      end else if (in_gram) begin
        if (j < GRAM_SLOTS) begin
          corr_enable[j] = gram_enable[j % GRAM_SLOTS];
          corr_first[j] = gram_first[j % GRAM_SLOTS];
          corr_last[j] = gram_last[j % GRAM_SLOTS];
          corr_b[j] = gram_sample[j % GRAM_SLOTS];
        end
      end else if (in_residual) begin
        corr_enable[j] = (j < 4) & (3'(j) < residual_count) & residual_enable;
        corr_a_re[j] = $signed(residual_re[j % 4]);
        corr_a_im[j] = $signed(residual_im[j % 4]);
        corr_b[j] = x;
        if (j == 0 && residual_chained) begin
          corr_b[j] = chain_near ? near_sample : gram_sample[0];
        end
      end
    end

    ec_lane_correlator #(
      .SWEEPS (j < SWEEP_CORRS)
    ) u_correlator (
      .clk        (corr_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (corr_enable[j]),
      .first      (corr_first[j]),
      .last       (corr_last[j]),
      .load       (in_residual),
      .a_re       (corr_a_re[j]),
      .a_im       (corr_a_im[j]),
      .b          (corr_b[j]),
      .acc_re     (corr_acc_re[j]),
      .acc_im     (corr_acc_im[j]),
      .hold_re    (corr_hold_re[j]),
      .hold_im    (corr_hold_im[j])
    );
  end

  // gate the correlator bank
  assign corr_clock_on = ~rst_n | (mode == PASS) | (mode == ATOM) | (mode == GRAM) | (mode == RESIDUAL) | gram_cmd | residual_cmd;

  ec_clock_gate u_corr_gate (
    .clk       (clk),
    .enable    (corr_clock_on),
    .scan_en   (scan_en),
    .gated_clk (corr_clk)
  );

  // copy the atom
  for (genvar part = 0; part < 3; part++) begin : g_atom_hold
    logic        part_clk;
    logic [31:0] part_word;

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (copy_enable & (atom_n[1:0] == 2'(part))),
      .scan_en   (scan_en),
      .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_word <= ref_word[atom_ref];
    end

    assign atom_hold[part] = part_word;
  end

  // delay the chained reference
  logic        line_clk;
  logic [31:0] line [7];

  assign chain_gap = atom_delay - residual_delay;
  assign chain_near = chain_gap[7:3] == 5'd0;

  ec_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (sweep_word & in_residual & residual_chained & chain_near),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= ref_word[atom_ref];
    for (int k = 1; k < 7; k++) begin
      line[k] <= line[k - 1];
    end
  end

  // A gap below eight is too short for the buffer, so the sample comes from the line.
  assign near_sample = line[3'(chain_gap[2:0] - 3'd1)];

  // update the residual
  logic [2:0]        update_valid;
  logic [8:0]        update_index_early;
  logic [8:0]        update_index_middle_n;
  logic [8:0]        update_index_late;
  logic [31:0]       update_base_early;
  logic [31:0]       update_base_middle_n;
  logic [31:0]       update_base_late;
  logic              new_valid;
  logic [8:0]        new_n;
  logic [31:0]       new_r;
  logic [31:0]       new_r_even;
  logic [16:0]       residual_magnitude;
  logic              residual_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 3'd0;
      new_valid <= 1'b0;
    end else begin
      update_valid <= {update_valid[1:0], residual_enable};
      new_valid <= update_valid[2];
    end
  end

  // Hold the middle stage inverted. The flops have only an inverted output, so no stage then needs
  // an inverter of its own.
  always_ff @(posedge clk) begin
    update_index_early <= residual_n[8:0];
    update_index_middle_n <= ~update_index_early;
    update_index_late <= ~update_index_middle_n;
    update_base_early <= residual_first ? received_head : residual_head;
    update_base_middle_n <= ~update_base_early;
    update_base_late <= ~update_base_middle_n;
  end

  for (genvar part = 0; part < 2; part++) begin : g_update
    logic signed [40:0] base;
    logic signed [40:0] total;
    logic signed [40:0] rounded;

    assign base = residual_first ? (41'($signed(update_base_late[16 * part +: 16])) <<< 15) : (41'($signed(update_base_late[16 * part +: 16])) <<< 16);

    always_comb begin
      total = base;
      for (int j = 0; j < SWEEP_CORRS; j++) begin
        total = total - 41'((part == 0) ? corr_acc_re[j] : corr_acc_im[j]);
      end
    end

    // Keep r/2 and let it wrap, as the number format asks.
    assign rounded = (total + 41'sd32768) >>> 16;

    always_ff @(posedge clk) begin
      new_r[16 * part +: 16] <= rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    new_n <= update_index_late;
    if (new_valid && !new_n[0]) begin
      new_r_even <= new_r;
    end
  end

  assign residual_write = new_valid & new_n[0];
  assign residual_write_addr = new_n[8:1];
  assign residual_write_data = {new_r, new_r_even};
  assign residual_end = new_valid & (new_n == 9'd511);

  // collect the magnitudes
  always_ff @(posedge clk) begin
    if (capture_cmd || residual_cmd) begin
      magnitude <= 17'd0;
    end else if (capture_sample) begin
      magnitude <= magnitude | magnitude_of(capture_r[15:0]) | magnitude_of(capture_r[31:16]);
    end else if (new_valid) begin
      magnitude <= magnitude | magnitude_of(new_r[15:0]) | magnitude_of(new_r[31:16]);
    end
  end

  assign residual_magnitude = magnitude | magnitude_of(new_r[15:0]) | magnitude_of(new_r[31:16]);

  // round the correlations
  logic [PIPE-1:0] sub_end_pipe;
  logic            rounder_busy;
  logic [2:0]      rounder_index;
  logic [9:0]      rounder_sub;
  logic [11:0]     rounder_base;
  logic [10:0]     rounder_candidate;
  logic [15:0]     round_re;
  logic [15:0]     round_im;
  logic signed [33:0] rounder_hold_re;
  logic signed [33:0] rounder_hold_im;
  logic [2:0][31:0] staging;
  logic            rounder_step;
  logic            rounder_word;
  logic [7:0]      corr_delay;
  logic            pass_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_end_pipe <= '0;
    end else begin
      sub_end_pipe <= {sub_end_pipe[PIPE-2:0], pass_word & bc_last};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_word && bc_last) begin
      rounder_sub <= pass_sub;
      rounder_base <= sub_base;
    end
  end

  assign rounder_candidate = 11'(rounder_base + 12'(rounder_index));

  always_comb begin
    rounder_hold_re = corr_hold_re[0];
    rounder_hold_im = corr_hold_im[0];
    for (int j = 0; j < N; j++) begin
      if (rounder_index == 3'(j)) begin
        rounder_hold_re = corr_hold_re[j];
        rounder_hold_im = corr_hold_im[j];
      end
    end
  end

  ec_lane_round #(
    .IN_WIDTH  (34),
    .SHIFT     (15),
    .OUT_WIDTH (16)
  ) u_round_re (
    .value  (rounder_hold_re),
    .result (round_re)
  );

  ec_lane_round #(
    .IN_WIDTH  (34),
    .SHIFT     (15),
    .OUT_WIDTH (16)
  ) u_round_im (
    .value  (rounder_hold_im),
    .result (round_im)
  );

  // Hold a finished word until the link is free, because its read-back must not meet the next write.
  assign rounder_word = ~rounder_candidate[10] & (rounder_candidate[1:0] == 2'd3);
  assign rounder_step = rounder_busy & ~(rounder_word & (~message_idle | host_grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounder_busy <= 1'b0;
      rounder_index <= 3'd0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      if (sub_end_pipe[PIPE-1]) begin
        rounder_busy <= 1'b1;
        rounder_index <= 3'd0;
      end else if (rounder_step) begin
        rounder_index <= rounder_index + 3'd1;
        if (rounder_index == 3'(N - 1)) begin
          rounder_busy <= 1'b0;
          pass_done <= rounder_sub == LAST_SUB;
        end
      end
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_staging
    logic        part_clk;
    logic [31:0] part_word;

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (rounder_step & ~rounder_candidate[10] & (rounder_candidate[1:0] == 2'(part))),
      .scan_en   (scan_en),
      .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_word <= {round_im, round_re};
    end

    assign staging[part] = part_word;
  end

  always_ff @(posedge clk) begin
    if (rounder_step && rounder_word) begin
      corr_delay <= rounder_candidate[9:2];
    end
  end

  // detect the end of a sweep
  logic [PIPE-1:0] atom_end_pipe;
  logic [PIPE-1:0] gram_end_pipe;
  logic            gram_all_done;
  logic            gram_end;

  assign gram_all_done = (gram_done & gram_active) == gram_active;
  assign gram_end = (mode == GRAM) & ~finishing & gram_all_done & ~gram_cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_end_pipe <= '0;
      gram_end_pipe <= '0;
    end else begin
      atom_end_pipe <= {atom_end_pipe[PIPE-2:0], atom_enable & (atom_n[8:0] == 9'd511)};
      gram_end_pipe <= {gram_end_pipe[PIPE-2:0], gram_end};
    end
  end

  always_ff @(posedge clk) begin
    if (gram_cmd) begin
      gram_done <= '0;
    end else begin
      gram_done <= gram_done | (gram_enable & gram_last);
    end
  end

  // control the operations
  logic     final_sent;
  message_t final_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      finishing <= 1'b0;
      final_sent <= 1'b0;
      final_kind <= MSG_DONE;
      block_exponent <= 4'd0;
      pass_exponent <= 4'd0;
    end else begin
      if (capture_cmd) begin
        mode <= CAPTURE;
        finishing <= 1'b0;
      end else if (pass_cmd) begin
        mode <= PASS;
        finishing <= 1'b0;
        pass_exponent <= block_exponent;
      end else if (atom_cmd) begin
        mode <= ATOM;
        finishing <= 1'b0;
      end else if (gram_cmd) begin
        mode <= GRAM;
        finishing <= 1'b0;
      end else if (residual_cmd) begin
        mode <= RESIDUAL;
        finishing <= 1'b0;
      end else if (finishing) begin
        if (message_idle && final_sent) begin
          mode <= IDLE;
          finishing <= 1'b0;
        end
      end else begin
        if (capture_end) begin
          block_exponent <= exponent_of(magnitude | magnitude_of(capture_r[15:0]) | magnitude_of(capture_r[31:16]));
          finishing <= 1'b1;
          final_kind <= MSG_DONE;
        end
        if (pass_done) begin
          finishing <= 1'b1;
          final_kind <= MSG_DONE;
        end
        if (atom_end_pipe[PIPE-1]) begin
          finishing <= 1'b1;
          final_kind <= MSG_ATOM;
        end
        if (gram_end_pipe[PIPE-1]) begin
          finishing <= 1'b1;
          final_kind <= MSG_GRAM;
        end
        if (residual_end && mode == RESIDUAL) begin
          if (residual_last) begin
            block_exponent <= exponent_of(residual_magnitude);
          end
          finishing <= 1'b1;
          final_kind <= MSG_DONE;
        end
      end
      if (!finishing) begin
        final_sent <= 1'b0;
      end else if (message_idle) begin
        final_sent <= 1'b1;
      end
    end
  end

  // Send the closing message only on a free link, to avoid replacing a correlation word.
  always_comb begin
    message_request = 1'b0;
    message_request_kind = final_kind;
    if (rounder_step && rounder_word) begin
      message_request = 1'b1;
      message_request_kind = MSG_CORR;
    end else if (finishing && !final_sent && message_idle) begin
      message_request = 1'b1;
    end
  end

  // capture the regressor
  logic        track_armed;
  logic        track_active;
  logic        track_wait;
  logic [2:0]  track_count;
  logic [27:0] track_valid;
  logic [27:0] track_hot0;
  logic [27:0] track_hot1;
  logic [27:0] track_left;
  logic [31:0] track_error;
  logic [4:0]  track_taps;
  logic        track_write;
  logic [4:0]  track_next;
  logic [2:0]  track_phase;
  logic [1:0]  track_ref;

  assign track_write = track_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_armed <= 1'b0;
      track_active <= 1'b0;
      track_wait <= 1'b0;
      track_count <= 3'd0;
      regressor_pending <= 1'b0;
    end else begin
      if (track_cmd) begin
        track_armed <= 1'b1;
      end else if (track_armed && phase == 3'd0 && rx_valid) begin
        track_armed <= 1'b0;
        track_active <= 1'b1;
        track_count <= 3'd0;
      end
      // A window that ends in a pause serves no sample, so the capture starts again.
      if (track_active) begin
        track_count <= track_count + 3'd1;
        if (track_count == 3'd7) begin
          track_active <= 1'b0;
          track_wait <= rx_valid;
          track_armed <= ~rx_valid;
        end
      end
      if (track_wait && res_valid) begin
        track_wait <= 1'b0;
        regressor_pending <= 1'b1;
      end else if (tx_start && !message_pending && !commit_pending) begin
        regressor_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_armed && phase == 3'd0 && rx_valid) begin
      track_valid <= tap_valid;
      track_hot0 <= delay0_hot;
      track_hot1 <= delay1_hot;
    end
    if (track_wait && res_valid) begin
      track_error <= error_data;
    end
  end

  always_comb begin
    track_taps = 5'd0;
    for (int k = 0; k < 28; k++) begin
      track_taps = track_taps + 5'(track_valid[k]);
    end
  end

  // Walk the taps in reference-major order. Each tap's sample sits in the word of the phase in
  // which its operand reached the multiplier.
  always_comb begin
    track_next = 5'd0;
    for (int k = 27; k >= 0; k--) begin
      if (track_left[k]) begin
        track_next = 5'(k);
      end
    end
  end

  always_comb begin
    logic [1:0] r;
    logic [2:0] e;
    logic [7:0] hot0;
    logic [7:0] hot1;
    r = 2'(track_next / 5'd7);
    e = 3'(track_next - 5'(r) * 5'd7);
    hot0 = {1'b0, track_hot0[7 * r +: 7]};
    hot1 = {1'b0, track_hot1[7 * r +: 7]};
    track_ref = r;
    if (hot1[e]) begin
      track_phase = 3'd2;
    end else if (hot0[e]) begin
      track_phase = 3'd0;
    end else if (e == 3'd6 && |hot0[5:0]) begin
      track_phase = hot0[0] ? 3'd1 : hot0[1] ? 3'd3 : hot0[2] ? 3'd4 : hot0[3] ? 3'd5 : hot0[4] ? 3'd6 : 3'd7;
    end else if (e == 3'd0) begin
      track_phase = 3'd1;
    end else begin
      track_phase = e + 3'd2;
    end
  end

  // send messages
  logic        start_commit;
  logic        start_regressor;
  logic [1:0]  word_ref;

  assign message_idle = ~tx_busy & ~tx_start & ~message_pending;
  assign tx_start = ~tx_busy & (message_pending | commit_pending | regressor_pending);
  assign start_commit = ~message_pending & commit_pending;
  assign start_regressor = ~message_pending & ~commit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_pending <= 1'b0;
      message_kind <= MSG_DONE;
      commit_pending <= 1'b0;
      tx_kind <= MSG_DONE;
    end else begin
      if (message_request) begin
        message_pending <= 1'b1;
        message_kind <= message_request_kind;
      end else if (tx_start && message_pending) begin
        message_pending <= 1'b0;
      end
      if (commit_done) begin
        commit_pending <= 1'b1;
      end else if (tx_start && start_commit) begin
        commit_pending <= 1'b0;
      end
      if (tx_start) begin
        tx_kind <= message_pending ? message_kind : start_commit ? MSG_DONE : MSG_REGRESSOR;
      end
    end
  end

  always_comb begin
    tx_length = 5'd1;
    if (message_pending) begin
      case (message_kind)
        MSG_CORR: tx_length = 5'd5;
        MSG_ATOM: tx_length = 5'd5;
        MSG_GRAM: tx_length = 5'd1 + {1'b0, gram_count, 1'b0};
        default: tx_length = 5'd1;
      endcase
    end else if (start_regressor) begin
      tx_length = 5'd2 + track_taps;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_start && start_regressor && !message_pending) begin
      track_left <= track_valid;
    end else if (tx_fetch && tx_kind == MSG_REGRESSOR && tx_fetch_index >= 5'd2) begin
      track_left[track_next] <= 1'b0;
    end
    if (tx_fetch) begin
      word_index <= tx_fetch_index;
      word_ref <= track_ref;
    end
  end

  ec_lane_link_tx u_link_tx (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (tx_start),
    .length      (tx_length),
    .busy        (tx_busy),
    .fetch       (tx_fetch),
    .fetch_index (tx_fetch_index),
    .word        (tx_word),
    .le_data     (le_data),
    .le_valid    (le_valid)
  );

  // form the message words
  logic signed [41:0] result_acc;
  logic [31:0]        result_word;
  logic [2:0]         result_slot;
  logic [1:0]         corr_part;

  assign result_slot = 3'((word_index - 5'd1) >> 1);
  assign corr_part = word_index[1:0] - 2'd1;

  always_comb begin
    result_acc = corr_acc_re[0];
    for (int j = 0; j < SWEEP_CORRS; j++) begin
      if (tx_kind == MSG_ATOM) begin
        if (j == 0 && word_index == 5'd2) begin
          result_acc = corr_acc_re[j];
        end
        if (j == 0 && word_index == 5'd3) begin
          result_acc = corr_acc_im[j];
        end
        if (j == 1 && word_index == 5'd1) begin
          result_acc = corr_acc_re[j];
        end
      end else if (result_slot == 3'(j)) begin
        result_acc = word_index[0] ? corr_acc_re[j] : corr_acc_im[j];
      end
    end
  end

  assign result_word = (tx_kind == MSG_ATOM && word_index == 5'd1) ? saturate_energy(result_acc) : saturate_result(result_acc);

  always_comb begin
    tx_word = 32'd0;
    case (tx_kind)
      MSG_DONE: tx_word = {OP_DONE, 24'd0, block_exponent};
      MSG_CORR: tx_word = (word_index == 5'd0) ? {OP_CORR_WORD, 16'd0, pass_exponent, corr_delay} : corrbuf_rdata[32 * corr_part +: 32];
      MSG_ATOM: tx_word = (word_index == 5'd0) ? {OP_ATOM_RESULT, 28'd0} : (word_index == 5'd4) ? 32'd0 : result_word;
      MSG_GRAM: tx_word = (word_index == 5'd0) ? {OP_GRAM_RESULT, 25'd0, gram_count} : result_word;
      MSG_REGRESSOR: tx_word = (word_index == 5'd0) ? {OP_REGRESSOR, 23'd0, track_taps} : (word_index == 5'd1) ? track_error : corrbuf_rdata[32 * word_ref +: 32];
      default: tx_word = 32'd0;
    endcase
  end

  // serve host reads
  logic        host_refuse;
  logic        host_fetched;
  logic        host_refused;
  logic [1:0]  host_part;
  logic        buffer_readback;

  // Sweeps and regressor capture use the port in every cycle, so a host read then gets zero. Message
  // read-back goes first, because the sender cannot wait.
  assign buffer_readback = tx_fetch & (((tx_kind == MSG_CORR) & (tx_fetch_index != 5'd0)) | ((tx_kind == MSG_REGRESSOR) & (tx_fetch_index >= 5'd2)));
  assign host_refuse = corr_read & ~host_fetched & ~host_refused & ((mode == ATOM) | (mode == GRAM) | (mode == RESIDUAL) | track_active);
  assign host_grant = corr_read & ~host_fetched & ~host_refused & ~host_refuse & ~buffer_readback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_fetched <= 1'b0;
      host_refused <= 1'b0;
    end else begin
      host_fetched <= host_grant;
      host_refused <= host_refuse;
    end
  end

  always_ff @(posedge clk) begin
    host_part <= corr_index[1:0];
  end

  assign corr_done = host_fetched | host_refused;
  assign corr_value = host_fetched ? corrbuf_rdata[32 * host_part +: 32] : 32'd0;

  // share the correlation buffer
  logic [127:0] rounder_data;

  always_comb begin
    rounder_data = {round_im, round_re, staging[2], staging[1], staging[0]};
    corrbuf_enable = 1'b0;
    corrbuf_write = 1'b0;
    corrbuf_addr = 8'd0;
    corrbuf_wdata = rounder_data;
    if (host_grant) begin
      corrbuf_enable = 1'b1;
      corrbuf_addr = corr_index[9:2];
    end else if (rounder_step && rounder_word) begin
      corrbuf_enable = 1'b1;
      corrbuf_write = 1'b1;
      corrbuf_addr = rounder_candidate[9:2];
    end else if (copy_write) begin
      corrbuf_enable = 1'b1;
      corrbuf_write = 1'b1;
      corrbuf_addr = {1'b0, atom_n[8:2]};
      corrbuf_wdata = {ref_word[atom_ref], atom_hold[2], atom_hold[1], atom_hold[0]};
    end else if (track_write) begin
      corrbuf_enable = 1'b1;
      corrbuf_write = 1'b1;
      corrbuf_addr = {5'd0, phase};
      corrbuf_wdata = operand_x;
    end else if (tx_fetch && tx_kind == MSG_CORR && tx_fetch_index != 5'd0) begin
      corrbuf_enable = 1'b1;
      corrbuf_addr = corr_delay;
    end else if (tx_fetch && tx_kind == MSG_REGRESSOR && tx_fetch_index >= 5'd2) begin
      corrbuf_enable = 1'b1;
      corrbuf_addr = {5'd0, track_phase};
    end else if (ring_read) begin
      corrbuf_enable = 1'b1;
      corrbuf_addr = {1'b0, ring_read_word};
    end
  end

endmodule
