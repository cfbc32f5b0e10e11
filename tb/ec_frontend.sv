// Front-end stimulus and residual scoreboard

`timescale 1ns / 1ps

module ec_frontend
  import ec_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic [127:0] fe_ref_data,
  output logic         fe_ref_valid,
  output logic [127:0] fe_rx_data,
  output logic         fe_rx_valid,
  input  logic [127:0] fe_res_data,
  input  logic         fe_res_valid
);

  localparam int CASE_DEPTH = 8192;

  typedef struct {
    longint         cycle;
    int unsigned    sample_number;
    logic [127:0]   expected_a;
    logic [127:0]   expected_b;
    int             generation_a [CHAINS];
    int             generation_b [CHAINS];
    bit             known_a [CHAINS];
    bit             known_b [CHAINS];
    bit             has_b [CHAINS];
    bit             has_case;
    logic [127:0]   case_residual;
    int             case_index;
  } sample_t;

  // run state
  longint cycle = 0;
  bit running = 0;
  source_t source = SOURCE_ZERO;
  int unsigned amplitude = 8192;
  int unsigned noise = 4;
  // With tone_reference at 0 to 3, that reference carries a complex tone at fs/8 of tone_amplitude instead.
  int tone_reference = -1;
  int tone_amplitude = 0;
  int unsigned samples_sent = 0;
  int phase = 0;
  longint reset_released_cycle = -1000;

  // model case, a main and an alternate stimulus
  logic [127:0] case_ref_main [CASE_DEPTH];
  logic [127:0] case_rx_main [CASE_DEPTH];
  logic [127:0] case_ref_other [CASE_DEPTH];
  logic [127:0] case_rx_other [CASE_DEPTH];
  logic [127:0] case_res [CASE_DEPTH];
  int case_length = 0;
  int case_index = 0;
  bit case_loop = 0;
  int case_select = 0;
  int case_next_select = 0;
  bit case_has_residuals = 0;
  int unsigned case_compared = 0;
  int unsigned case_mismatches = 0;

  // canceller model
  logic [31:0] history [REFS][HISTORY];
  bit history_known [REFS][HISTORY];
  int unsigned history_count = 0;
  int unsigned samples_since_reset = 0;
  tap_set_t taps_current [CHAINS];
  tap_set_t taps_pending [CHAINS];
  tap_set_t echo_taps [CHAINS];
  bit pending [CHAINS];
  int generation_current [CHAINS];
  int generation_pending [CHAINS];
  int generation_active [CHAINS];
  int generation_next = 1;

  // scoreboard
  sample_t outstanding [$];
  int latency = -1;
  int unsigned residuals_seen = 0;
  int unsigned residuals_checked = 0;
  int unsigned residuals_unchecked = 0;
  int unsigned residuals_missing = 0;
  int unsigned residual_errors = 0;
  int unsigned switches_seen [CHAINS];
  bit compare = 1;
  int unsigned switch_sample [CHAINS];

  initial begin
    fe_ref_data = '0;
    fe_ref_valid = 1'b0;
    fe_rx_data = '0;
    fe_rx_valid = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        taps_current[chain][slot] = '0;
        taps_pending[chain][slot] = '0;
        echo_taps[chain][slot] = '0;
      end
      pending[chain] = 0;
      generation_current[chain] = 0;
      generation_pending[chain] = 0;
      generation_active[chain] = 0;
      switches_seen[chain] = 0;
    end
    for (int reference = 0; reference < REFS; reference++) begin
      for (int index = 0; index < HISTORY; index++) begin
        history[reference][index] = '0;
        history_known[reference][index] = 0;
      end
    end
  end

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
    end
    return handle != 0;
  endfunction

  // Load the stimulus of a model case into one of the two stimulus slots.
  function automatic bit load_case(string folder, int length, int slot = 0, string suffix = "");
    string ref_path;
    string rx_path;
    ref_path = {folder, "/ref", suffix, ".hex"};
    rx_path = {folder, "/rx", suffix, ".hex"};
    if (!file_exists(ref_path) || !file_exists(rx_path)) begin
      fail($sformatf("model case %s has no ref%s.hex or rx%s.hex", folder, suffix, suffix));
      return 0;
    end
    if (length > CASE_DEPTH) begin
      fail($sformatf("model case %s has %0d samples, more than the bench holds", folder, length));
      return 0;
    end
    if (slot == 0) begin
      $readmemh(ref_path, case_ref_main, 0, length - 1);
      $readmemh(rx_path, case_rx_main, 0, length - 1);
    end else begin
      $readmemh(ref_path, case_ref_other, 0, length - 1);
      $readmemh(rx_path, case_rx_other, 0, length - 1);
    end
    case_has_residuals = 0;
    if (slot == 0 && file_exists({folder, "/res.hex"})) begin
      $readmemh({folder, "/res.hex"}, case_res, 0, length - 1);
      case_has_residuals = 1;
    end
    case_length = length;
    case_index = 0;
    return 1;
  endfunction

  // tap model control
  function automatic void load_pending(int chain, tap_set_t taps);
    taps_pending[chain] = taps;
    pending[chain] = 1;
    generation_pending[chain] = generation_next;
    generation_next++;
  endfunction

  function automatic void set_echo(int chain, tap_set_t taps);
    echo_taps[chain] = taps;
  endfunction

  // Forget taps and history at a core reset, because the lanes clear their taps and restart their history.
  function automatic void core_reset_asserted();
    samples_since_reset = 0;
    outstanding.delete();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        taps_current[chain][slot] = '0;
      end
      pending[chain] = 0;
      generation_current[chain] = generation_next;
      generation_active[chain] = generation_next;
      generation_next++;
    end
    for (int reference = 0; reference < REFS; reference++) begin
      for (int index = 0; index < HISTORY; index++) begin
        history_known[reference][index] = 0;
      end
    end
  endfunction

  // Drop the samples at the first two edges after the release, which the block ignores.
  function automatic void core_reset_released();
    reset_released_cycle = cycle;
    while (outstanding.size() > 0 && outstanding[$].cycle < reset_released_cycle + 2) begin
      void'(outstanding.pop_back());
    end
  endfunction

  function automatic logic [15:0] random_component();
    int value;
    value = $urandom_range(2 * amplitude) - amplitude;
    return 16'(value);
  endfunction

  // tone_amplitude * exp(j 2 pi n / 8), each part rounded
  function automatic logic [31:0] tone_sample(int unsigned n);
    real angle;
    int part_i;
    int part_q;
    angle = 2.0 * 3.14159265358979 * real'(n % 8) / 8.0;
    part_i = int'(real'(tone_amplitude) * $cos(angle));
    part_q = int'(real'(tone_amplitude) * $sin(angle));
    return {16'(part_q), 16'(part_i)};
  endfunction

  function automatic logic [15:0] add_noise(logic [15:0] value);
    int sum;
    sum = int'(signed'(value)) + int'($urandom_range(2 * noise)) - int'(noise);
    if (sum > 32767) begin
      sum = 32767;
    end
    if (sum < -32768) begin
      sum = -32768;
    end
    return 16'(sum);
  endfunction

  function automatic bit history_ready(tap_set_t taps, int unsigned sample);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (taps[slot].valid && !history_known[taps[slot].ref_index][(sample - taps[slot].delay) % HISTORY]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Prepare the next sample, its expected residuals and the scoreboard entry.
  function automatic void next_sample(output logic [127:0] reference_word, output logic [127:0] received_word);
    sample_t entry;
    int unsigned sample;
    bit dropped;
    dropped = core_rst_n !== 1'b1 || cycle + 1 < reset_released_cycle + 2;
    sample = history_count;
    entry.has_case = 0;
    entry.case_index = -1;
    case (source)
      SOURCE_CASE: begin
        if (case_loop && case_index >= case_length) begin
          case_index = 0;
        end
        if (case_index == 0) begin
          case_select = case_next_select;
        end
        if (case_index < case_length) begin
          reference_word = case_select == 0 ? case_ref_main[case_index] : case_ref_other[case_index];
          received_word = case_select == 0 ? case_rx_main[case_index] : case_rx_other[case_index];
          entry.has_case = case_has_residuals && case_select == 0 && !case_loop;
          entry.case_residual = case_res[case_index];
          entry.case_index = case_index;
          case_index++;
        end else begin
          reference_word = '0;
          received_word = '0;
        end
      end
      SOURCE_ECHO: begin
        for (int reference = 0; reference < REFS; reference++) begin
          if (reference == tone_reference) begin
            reference_word[32*reference+:32] = tone_sample(samples_sent);
          end else begin
            reference_word[32*reference+:32] = {random_component(), random_component()};
          end
        end
        received_word = '0;
      end
      default: begin
        reference_word = '0;
        received_word = '0;
      end
    endcase

    // write the model history, marking samples that the lanes drop
    for (int reference = 0; reference < REFS; reference++) begin
      history[reference][sample % HISTORY] = reference_word[32*reference+:32];
      history_known[reference][sample % HISTORY] = !dropped;
    end

    // synthesize the echo and noise
    if (source == SOURCE_ECHO) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [31:0] echo;
        echo = cancel(32'd0, echo_taps[chain], history, sample);
        received_word[32*chain+:16] = add_noise(16'(-int'(signed'(echo[15:0]))));
        received_word[32*chain+16+:16] = add_noise(16'(-int'(signed'(echo[31:16]))));
      end
    end

    // predict the residual from the current and the pending taps
    for (int chain = 0; chain < CHAINS; chain++) begin
      entry.expected_a[32*chain+:32] = cancel(received_word[32*chain+:32], taps_current[chain], history, sample);
      entry.known_a[chain] = history_ready(taps_current[chain], sample);
      entry.generation_a[chain] = generation_current[chain];
      entry.has_b[chain] = pending[chain];
      entry.generation_b[chain] = generation_pending[chain];
      if (pending[chain]) begin
        entry.expected_b[32*chain+:32] = cancel(received_word[32*chain+:32], taps_pending[chain], history, sample);
        entry.known_b[chain] = history_ready(taps_pending[chain], sample);
      end else begin
        entry.expected_b[32*chain+:32] = '0;
        entry.known_b[chain] = 0;
      end
    end

    // Count only the samples that the lanes take, so the model history stays aligned with theirs.
    entry.cycle = cycle + 1;
    entry.sample_number = samples_since_reset;
    if (!dropped) begin
      outstanding.push_back(entry);
      history_count++;
      samples_since_reset++;
    end
    samples_sent++;
  endfunction

  // Compare one residual word with its entry. A chain may move only to taps at least as new as those it used last.
  function automatic void score(sample_t entry, logic [127:0] residual);
    residuals_seen++;
    if (!compare) begin
      residuals_unchecked++;
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] word;
      bit known;
      bit matched;
      int generation;
      word = residual[32*chain+:32];
      known = 0;
      matched = 0;
      generation = generation_active[chain];
      if (entry.generation_a[chain] >= generation_active[chain] && entry.known_a[chain]) begin
        known = 1;
        if (word === entry.expected_a[32*chain+:32]) begin
          matched = 1;
          generation = entry.generation_a[chain];
        end
      end
      if (!matched && entry.has_b[chain] && entry.generation_b[chain] >= generation_active[chain] &&
          entry.known_b[chain]) begin
        known = 1;
        if (word === entry.expected_b[32*chain+:32]) begin
          matched = 1;
          generation = entry.generation_b[chain];
        end
      end
      if (!known) begin
        residuals_unchecked++;
      end else if (matched) begin
        residuals_checked++;
        if (generation != generation_active[chain]) begin
          switches_seen[chain]++;
          switch_sample[chain] = entry.sample_number;
          generation_active[chain] = generation;
        end
        if (pending[chain] && generation == generation_pending[chain]) begin
          commit_seen(chain);
        end
      end else begin
        residual_errors++;
        if (residual_errors <= 10) begin
          fail($sformatf("chain %0d residual %08h, expected %08h%s (sample sent in cycle %0d)", chain, word,
                         entry.expected_a[32*chain+:32],
                         entry.has_b[chain] ? $sformatf(" or %08h from the new taps", entry.expected_b[32*chain+:32]) : "",
                         entry.cycle));
        end
      end
    end
    if (entry.has_case && !$isunknown(entry.case_residual)) begin
      case_compared++;
      if (residual !== entry.case_residual) begin
        case_mismatches++;
        if (case_mismatches <= 10) begin
          fail($sformatf("case sample %0d residual %032h, model case has %032h", entry.case_index, residual,
                         entry.case_residual));
        end
      end
    end
  endfunction

  // Make the pending taps current for every later sample.
  function automatic void commit_seen(int chain);
    if (pending[chain]) begin
      taps_current[chain] = taps_pending[chain];
      generation_current[chain] = generation_pending[chain];
      pending[chain] = 0;
    end
  endfunction

  // Check that a chain's residuals come from its newest taps.
  function automatic void check_committed(int chain);
    commit_seen(chain);
    check(generation_active[chain] == generation_current[chain],
          $sformatf("chain %0d residuals never showed the newly loaded taps", chain));
  endfunction

  // drive samples, one cycle in eight
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    phase <= (phase + 1) % SAMPLE_CYCLES;
    if (running && phase == SAMPLE_CYCLES - 1) begin
      logic [127:0] reference_word;
      logic [127:0] received_word;
      next_sample(reference_word, received_word);
      fe_ref_data <= reference_word;
      fe_rx_data <= received_word;
      fe_ref_valid <= 1'b1;
      fe_rx_valid <= 1'b1;
    end else begin
      fe_ref_valid <= 1'b0;
      fe_rx_valid <= 1'b0;
    end
  end

  // Match residuals to samples by their latency, from the fourth edge on, when the reset has acted.
  always @(posedge clk_core) begin
    bit found;
    if (cycle >= 4 && fe_res_valid === 1'b1) begin
      if (core_rst_n !== 1'b1) begin
        fail("fe_res_valid is high during core reset");
      end
      if (latency < 0) begin
        if (outstanding.size() == 0) begin
          fail("residual with no sample sent");
        end else begin
          latency = int'(cycle - outstanding[0].cycle);
          $display("frontend: latency %0d cycles from fe_rx_valid to fe_res_valid", latency);
        end
      end
      found = 0;
      if (latency >= 0 && outstanding.size() > 0 && cycle - outstanding[0].cycle == latency) begin
        score(outstanding[0], fe_res_data);
        void'(outstanding.pop_front());
        found = 1;
      end
      if (!found) begin
        fail($sformatf("residual in cycle %0d has no sample %0d cycles before it", cycle, latency));
      end
    end

    // flag samples whose residual is overdue
    while (outstanding.size() > 0 &&
           cycle - outstanding[0].cycle > (latency >= 0 ? latency : 4 * LATENCY_LIMIT)) begin
      residuals_missing++;
      if (residuals_missing <= 10) begin
        fail($sformatf("no residual for the sample taken in cycle %0d", outstanding[0].cycle));
      end
      void'(outstanding.pop_front());
    end
  end

  task automatic wait_samples(int count);
    int unsigned target;
    target = samples_sent + count;
    while (samples_sent < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Stop the stream at a sample boundary and wait until every residual is out.
  task automatic pause();
    running = 0;
    repeat (2 * SAMPLE_CYCLES + LATENCY_LIMIT) @(posedge clk_core);
  endtask

  function automatic void report();
    $display("frontend: %0d samples sent, %0d residual words, %0d chain words checked, %0d unchecked, %0d errors",
             samples_sent, residuals_seen, residuals_checked, residuals_unchecked, residual_errors);
    if (case_compared > 0) begin
      $display("frontend: %0d residual words compared with the model case, %0d differ", case_compared,
               case_mismatches);
    end
  endfunction

endmodule
