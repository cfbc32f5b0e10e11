// Griffin-EC package

package ec_pkg;

  // sizing
  localparam int NUM_CORRELATORS = 2;

  // stream
  localparam int NUM_CHAINS = 4;
  localparam int NUM_REFS = 4;
  localparam int SAMPLE_PERIOD = 8;
  localparam int SNAPSHOT_LEN = 512;
  localparam int DELAY_WINDOW = 256;
  localparam int SNAPSHOT_WORDS = 767;

  // taps
  localparam int MAX_TAPS = 16;
  localparam int MAX_TAPS_PER_REF = 7;
  localparam int NUM_CANDIDATES = NUM_REFS * DELAY_WINDOW;

  // number formats
  localparam int SAMPLE_W = 16;
  localparam int TAP_W = 18;
  localparam int TAP_FRAC = 15;
  localparam int CORR_IN_W = 8;
  localparam int CORR_W = 16;
  localparam int GRAM_W = 32;
  localparam int DELAY_W = 8;
  localparam int EXP_W = 4;

  // link opcodes, estimator to lane
  localparam logic [3:0] OP_CAPTURE_ARM = 4'd1;
  localparam logic [3:0] OP_PASS = 4'd2;
  localparam logic [3:0] OP_ATOM = 4'd3;
  localparam logic [3:0] OP_GRAM = 4'd4;
  localparam logic [3:0] OP_RESIDUAL = 4'd5;
  localparam logic [3:0] OP_TAP_WRITE = 4'd6;
  localparam logic [3:0] OP_TAP_COMMIT = 4'd7;
  localparam logic [3:0] OP_TRACK_CAPTURE = 4'd8;

  // link opcodes, lane to estimator
  localparam logic [3:0] OP_DONE = 4'd9;
  localparam logic [3:0] OP_CORR_WORD = 4'd10;
  localparam logic [3:0] OP_ATOM_RESULT = 4'd11;
  localparam logic [3:0] OP_GRAM_RESULT = 4'd12;
  localparam logic [3:0] OP_REGRESSOR = 4'd13;

  // sequencer operations
  localparam logic [1:0] SEQ_CAPTURE = 2'd0;
  localparam logic [1:0] SEQ_PASS = 2'd1;
  localparam logic [1:0] SEQ_SWEEP = 2'd2;

  // broadcast operations
  localparam logic [1:0] BC_PASS = 2'd1;
  localparam logic [1:0] BC_SWEEP = 2'd2;

  // register blocks
  localparam logic [3:0] BLOCK_TOP = 4'd0;
  localparam logic [3:0] BLOCK_ESTIMATOR = 4'd5;

endpackage
