// Testbench package

`timescale 1ns / 1ps

package ec_tb_pkg;

  // register map, 12-bit configuration addresses
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_SCRATCH = 12'h001;
  localparam logic [11:0] TOP_STATUS = 12'h002;
  localparam logic [11:0] TOP_CORE_RESETS = 12'h003;
  localparam logic [11:0] TOP_CORRELATORS = 12'h004;
  localparam logic [11:0] TOP_REVISION = 12'h005;
  localparam logic [31:0] ID_VALUE = 32'h4745_4331;

  // base-layer revision 0x15, metal revision 0
  localparam logic [31:0] REVISION_VALUE = 32'h0000_1500;

  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] LANE_CONTROL = 8'h01;
  localparam logic [7:0] LANE_SAMPLES = 8'h02;
  localparam logic [7:0] LANE_COMMIT_SAMPLE = 8'h03;
  localparam logic [7:0] LANE_CORR_INDEX = 8'h04;
  localparam logic [7:0] LANE_CORR_DATA = 8'h05;
  localparam logic [7:0] LANE_TAP = 8'h20;
  localparam logic [7:0] LANE_TAP_I = 8'h40;
  localparam logic [7:0] LANE_TAP_Q = 8'h60;

  localparam logic [11:0] EST_CONTROL = 12'h500;
  localparam logic [11:0] EST_STATUS = 12'h501;
  localparam logic [11:0] EST_PEAK_FLOOR = 12'h502;
  localparam logic [11:0] EST_SCHUR_FLOOR = 12'h503;
  localparam logic [11:0] EST_ENERGY_FLOOR = 12'h504;
  localparam logic [11:0] EST_LAMBDA = 12'h505;
  localparam logic [11:0] EST_MAX_TAPS = 12'h506;
  localparam logic [11:0] EST_ACQ_CYCLES = 12'h507;
  localparam logic [11:0] EST_PASS_CYCLES = 12'h508;
  localparam logic [11:0] EST_INIT_P = 12'h509;
  localparam logic [11:0] EST_RLS_UPDATES = 12'h510;
  localparam logic [11:0] EST_RLS_MAX_INTERVAL = 12'h514;
  localparam logic [11:0] EST_TAP = 12'h520;
  localparam logic [11:0] EST_TAP_I = 12'h560;
  localparam logic [11:0] EST_TAP_Q = 12'h5A0;

  // estimator CONTROL bits
  localparam int CTRL_START_ACQ = 0;
  localparam int CTRL_TRACK_EN = 1;
  localparam int CTRL_START_PASS = 2;
  localparam int CTRL_LOAD_TAPS = 3;

  // estimator STATUS bits
  localparam int STAT_BUSY = 0;
  localparam int STAT_TRACKING = 1;
  localparam int STAT_ERROR = 2;
  localparam int STAT_SKIPPED = 3;
  localparam int STAT_SATURATED = 28;

  // words of a model case's params.hex
  localparam int P_SAMPLES = 0;
  localparam int P_PREROLL = 1;
  localparam int P_PEAK_FLOOR = 2;
  localparam int P_SCHUR_FLOOR = 3;
  localparam int P_ENERGY_FLOOR = 4;
  localparam int P_MAX_TAPS = 5;
  localparam int P_LAMBDA = 6;
  localparam int P_INIT_P = 7;
  localparam int P_CHAIN_MASK = 8;
  localparam int P_EXPONENT = 9;
  localparam int P_TAPS_FOUND = 13;
  localparam int P_LOOP = 14;
  localparam int P_TOLERANCE = 15;
  localparam int P_MUTED = 16;
  localparam int P_CYCLE_LIMIT = 17;
  localparam int P_UPDATES = 18;
  localparam int P_JUMP = 19;
  localparam int PARAM_WORDS = 20;

  // response status codes
  localparam logic [1:0] RESP_OK = 2'b00;
  localparam logic [1:0] RESP_BAD = 2'b01;
  localparam logic [1:0] RESP_ABORTED = 2'b10;

  // packet operations
  localparam logic [1:0] PKT_WRITE = 2'b01;
  localparam logic [1:0] PKT_READ = 2'b10;

  // stream
  localparam int CHAINS = 4;
  localparam int REFS = 4;
  localparam int SLOTS = 16;
  localparam int HISTORY = 256;
  localparam int SAMPLE_CYCLES = 8;

  // limits from the requirements
  localparam int LATENCY = 9;
  localparam int LATENCY_LIMIT = 12;
  localparam int RLS_INTERVAL_LIMIT = 4096;
  localparam int ACQUISITION_LIMIT = 2300000;
  localparam int ACQUISITION_LIMIT_CORRELATORS = 4;
  localparam int PASS_CYCLES_NOMINAL = 524288;

  // pass time at four correlators, for which the watchdogs and wait limits are set
  localparam int PASS_CYCLES_FOUR = 131072;

  typedef enum int {SOURCE_ZERO, SOURCE_CASE, SOURCE_ECHO} source_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  ref_index;
    logic [7:0]  delay;
    logic [17:0] h_i;
    logic [17:0] h_q;
  } tap_t;

  typedef tap_t tap_set_t [SLOTS];

  int unsigned failures = 0;
  int unsigned checks = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s (t=%0t)", message, $time);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic logic [11:0] lane_address(int chain, logic [7:0] offset);
    return {4'(chain + 1), offset};
  endfunction

  // register images of one estimator tap slot
  function automatic logic [31:0] tap_word(tap_t tap);
    return {tap.valid, tap.ref_index, tap.delay, 21'd0};
  endfunction

  function automatic logic [31:0] tap_i_word(tap_t tap);
    return {{14{tap.h_i[17]}}, tap.h_i};
  endfunction

  function automatic logic [31:0] tap_q_word(tap_t tap);
    return {{14{tap.h_q[17]}}, tap.h_q};
  endfunction

  function automatic tap_t tap_from_words(logic [31:0] word, logic [31:0] word_i, logic [31:0] word_q);
    tap_t tap;
    tap.valid = word[31];
    tap.ref_index = word[30:29];
    tap.delay = word[28:21];
    tap.h_i = word_i[17:0];
    tap.h_q = word_q[17:0];
    return tap;
  endfunction

  function automatic logic signed [15:0] saturate16(logic signed [41:0] value);
    if (value > 42'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -42'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Compute one chain's residual from its taps and the reference history, as the canceller's number format states.
  function automatic logic [31:0] cancel(logic [31:0] received, tap_set_t taps, logic [31:0] history [REFS][HISTORY],
                                         int unsigned sample);
    logic signed [41:0] acc_i;
    logic signed [41:0] acc_q;
    acc_i = 42'(signed'(received[15:0])) <<< 15;
    acc_q = 42'(signed'(received[31:16])) <<< 15;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [31:0] x;
      logic signed [41:0] h_i;
      logic signed [41:0] h_q;
      logic signed [41:0] x_i;
      logic signed [41:0] x_q;
      if (!taps[slot].valid) begin
        continue;
      end
      x = history[taps[slot].ref_index][(sample - taps[slot].delay) % HISTORY];
      h_i = 42'(signed'(taps[slot].h_i));
      h_q = 42'(signed'(taps[slot].h_q));
      x_i = 42'(signed'(x[15:0]));
      x_q = 42'(signed'(x[31:16]));
      acc_i = acc_i - (h_i * x_i - h_q * x_q);
      acc_q = acc_q - (h_i * x_q + h_q * x_i);
    end
    return {saturate16((acc_q + 42'sd16384) >>> 15), saturate16((acc_i + 42'sd16384) >>> 15)};
  endfunction

endpackage
