// Broadcast sequencer

module ec_top_sequencer
  import ec_pkg::*;
#(
  parameter int CORRELATORS = NUM_CORRELATORS
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  // commands from the estimator
  input  logic         seq_valid,
  input  logic [1:0]   seq_op,
  input  logic [9:0]   seq_first,
  input  logic [9:0]   seq_count,
  output logic         seq_ready,
  output logic         seq_done,

  // capture from the port stage
  input  logic         port_ref_valid,
  output logic         mark_next,

  // snapshot access
  output logic         write_enable,
  output logic         read_enable,
  output logic [9:0]   position,
  input  logic [127:0] read_data,

  // broadcast to the lanes
  output logic [127:0] bc_data,
  output logic         bc_valid,
  output logic [9:0]   bc_pos,
  output logic         bc_first,
  output logic         bc_last,
  output logic [1:0]   bc_op,

  // status
  output logic         busy,
  output logic         snapshot_full
);

  localparam int NUM_SUBPASSES = (NUM_CANDIDATES + CORRELATORS - 1) / CORRELATORS;
  localparam int SUB_W = $clog2(NUM_SUBPASSES);
  localparam logic [SUB_W-1:0] LAST_SUB = SUB_W'(NUM_SUBPASSES - 1);
  localparam logic [10:0] STEP = 11'(CORRELATORS);
  localparam logic [7:0] FIRST_HI_DELAY = 8'((CORRELATORS - 1) / NUM_REFS);
  localparam logic [9:0] FIRST_START = {2'b00, ~FIRST_HI_DELAY};
  localparam logic [9:0] LAST_CAPTURE = 10'(SNAPSHOT_WORDS - 1);
  localparam logic [9:0] SAMPLE_ZERO = 10'(DELAY_WINDOW - 1);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    PASS,
    SWEEP
  } mode_t;

  typedef struct packed {
    logic             valid;
    logic [9:0]       pos;
    logic             first;
    logic             last;
    logic             final_word;
    logic [1:0]       op;
  } word_t;

  mode_t            mode;
  logic             command_valid;
  logic [1:0]       command_op;
  logic [9:0]       command_first;
  logic [9:0]       command_count;
  logic             accept;
  logic [9:0]       end_pos;
  logic             first_word;
  logic [SUB_W-1:0] sub;
  logic [10:0]      next_base;
  logic [8:0]       next_hi_delay;
  logic [9:0]       next_start;
  logic [9:0]       next_end;
  logic             segment_end;
  logic             pass_end;
  logic             capture_end;
  logic             done_next;
  word_t            word;
  word_t            word_read;
  word_t            word_data;
  logic             bc_clk;
  logic             bc_final;

  // register the commands
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= seq_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (seq_valid) begin
      command_op <= seq_op;
      command_first <= seq_first;
      command_count <= seq_count;
    end
  end

  assign accept = command_valid & ~busy;

  // decode the position
  assign segment_end = position == end_pos;
  assign pass_end = segment_end & (sub == LAST_SUB);
  assign capture_end = (mode == CAPTURE) & port_ref_valid & (position == LAST_CAPTURE);
  assign write_enable = (mode == CAPTURE) & port_ref_valid;
  assign read_enable = (mode == PASS) | (mode == SWEEP);
  assign mark_next = write_enable & (position == SAMPLE_ZERO);

  // step through positions
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mode <= IDLE;
      position <= '0;
      end_pos <= '0;
      first_word <= 1'b0;
      sub <= '0;
      next_base <= '0;
    end else begin
      case (mode)
        IDLE: begin
          if (accept) begin
            first_word <= 1'b1;
            sub <= '0;
            next_base <= STEP;
            case (command_op)
              SEQ_CAPTURE: begin
                mode <= CAPTURE;
                position <= '0;
              end
              SEQ_PASS: begin
                mode <= PASS;
                position <= FIRST_START;
                end_pos <= 10'(SNAPSHOT_WORDS - 1);
              end
              default: begin
                mode <= SWEEP;
                position <= command_first;
                end_pos <= command_first + command_count - 10'd1;
              end
            endcase
          end
        end
        CAPTURE: begin
          if (port_ref_valid) begin
            position <= position + 10'd1;
          end
          if (capture_end) begin
            mode <= IDLE;
          end
        end
        PASS: begin
          first_word <= segment_end;
          if (pass_end) begin
            mode <= IDLE;
          end else if (segment_end) begin
            position <= next_start;
            end_pos <= next_end;
            sub <= sub + 1'b1;
            next_base <= next_base + STEP;
          end else begin
            position <= position + 10'd1;
          end
        end
        SWEEP: begin
          first_word <= 1'b0;
          if (segment_end) begin
            mode <= IDLE;
          end else begin
            position <= position + 10'd1;
          end
        end
      endcase
    end
  end

  // Prepare the next sub-pass window a cycle ahead, which is safe because a sub-pass lasts at least 512 cycles.
  assign next_hi_delay = 9'((next_base + STEP - 11'd1) >> 2);

  always_ff @(posedge clk_core) begin
    next_start <= next_hi_delay[8] ? '0 : {2'b00, ~next_hi_delay[7:0]};
    next_end <= 10'(SNAPSHOT_WORDS - 1) - {2'b00, next_base[9:2]};
  end

  // describe the word being read
  always_comb begin
    word.valid = read_enable;
    word.pos = position;
    word.first = first_word;
    word.last = segment_end;
    word.final_word = (mode == SWEEP) ? segment_end : pass_end;
    word.op = (mode == SWEEP) ? BC_SWEEP : BC_PASS;
  end

  // follow the snapshot read latency
  always_ff @(posedge clk_core) begin
    word_read <= word;
    word_data <= word_read;
    if (!rst_n) begin
      word_read.valid <= 1'b0;
      word_data.valid <= 1'b0;
    end
  end

  // register the broadcast
  ec_clock_gate u_bc_gate (
    .clk       (clk_core),
    .enable    (word_data.valid),
    .scan_en   (scan_en),
    .gated_clk (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_data <= read_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= word_data.valid;
    end
  end

  always_ff @(posedge clk_core) begin
    bc_pos <= word_data.pos;
    bc_first <= word_data.first;
    bc_last <= word_data.last;
    bc_final <= word_data.final_word;
    bc_op <= word_data.op;
  end

  // report completion and readiness
  assign done_next = (bc_valid & bc_final) | capture_end;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
      seq_done <= 1'b0;
      seq_ready <= 1'b0;
      snapshot_full <= 1'b0;
    end else begin
      busy <= (busy & ~done_next) | accept;
      seq_done <= done_next;
      seq_ready <= ~seq_valid & ~command_valid & ~(busy & ~done_next);
      if (accept && command_op == SEQ_CAPTURE) begin
        snapshot_full <= 1'b0;
      end else if (capture_end) begin
        snapshot_full <= 1'b1;
      end
    end
  end

endmodule
