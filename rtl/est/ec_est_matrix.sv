// Matrix datapath

module ec_est_matrix (
  input  logic        clk,
  input  logic        rst_n,

  // command
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [4:0]  cmd_size,
  input  logic [31:0] schur_floor,
  input  logic [15:0] lambda,
  input  logic [31:0] init_p,
  input  logic [15:0] slot_valid,
  input  logic [31:0] slot_ref,
  input  logic [3:0]  ref_active,
  input  logic [31:0] residual,
  output logic        busy,
  output logic        done,
  output logic        accepted,
  output logic [48:0] scalar,
  output logic        saturated,

  // operand load
  input  logic        vec_write,
  input  logic [3:0]  vec_index,
  input  logic [35:0] vec_data,

  // Gram macro of the selected chain
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  // scratch words in the other chains' macros
  output logic        va_enable,
  output logic        va_write,
  output logic [7:0]  va_addr,
  output logic [35:0] va_wdata,
  input  logic [35:0] va_rdata,
  output logic        vb_enable,
  output logic        vb_write,
  output logic [7:0]  vb_addr,
  output logic [35:0] vb_wdata,
  input  logic [35:0] vb_rdata,
  output logic        vd_enable,
  output logic        vd_write,
  output logic [7:0]  vd_addr,
  output logic [63:0] vd_wdata,
  input  logic [63:0] vd_rdata
);

  localparam logic [1:0] CMD_BORDER = 2'd0;
  localparam logic [1:0] CMD_RLS = 2'd1;
  localparam logic [1:0] CMD_INIT = 2'd2;

  localparam logic [7:0] Z_BASE = 8'd136;
  localparam logic [7:0] B_BASE = 8'd152;
  localparam logic [7:0] VA_BASE = 8'd168;
  localparam logic [7:0] VB_BASE = 8'd184;
  localparam logic [7:0] ACC_BASE = 8'd200;
  localparam logic [7:0] RESULT_BASE = 8'd216;
  localparam logic [7:0] ENERGY_WORD = 8'd232;
  localparam int DROP = 22;
  localparam int STAGES = 15;
  localparam int TAIL = 10;

  // item kinds
  typedef enum logic [3:0] {
    ITEM_MATVEC,
    ITEM_COLSUM,
    ITEM_RANK1,
    ITEM_SCAN,
    ITEM_NORM,
    ITEM_DOT,
    ITEM_COLUMN,
    ITEM_DIAG,
    ITEM_SCALAR,
    ITEM_HOUT,
    ITEM_STEP,
    ITEM_INIT,
    ITEM_CLEAR
  } item_t;

  // sequence steps
  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_NORM_B,
    STEP_MATVEC_B,
    STEP_NORM_W,
    STEP_DOT,
    STEP_SCALAR,
    STEP_RECIP,
    STEP_COLUMN,
    STEP_DIAG,
    STEP_NORM_T,
    STEP_RANK1,
    STEP_NORM_Z,
    STEP_MATVEC_Z,
    STEP_HOUT,
    STEP_MATVEC_U,
    STEP_NORM_P,
    STEP_NORM_K,
    STEP_TAPS,
    STEP_INIT,
    STEP_FINISH
  } step_t;

  step_t       step;
  logic [1:0]  mode;
  logic [4:0]  size;
  logic        launched;
  logic [1:0]  norm_stage;
  logic        norm_to_a;
  logic        norm_to_b;

  // emit counters
  logic        emitting;
  item_t       emit_kind;
  logic [4:0]  emit_row;
  logic [4:0]  emit_col;
  logic [4:0]  emit_limit;
  logic        emit_gap;
  logic        emit_fire;
  logic [7:0]  emit_addr;

  // pipeline tags
  logic        emit_diag;
  logic [STAGES:1] stage_valid;
  item_t       stage_kind [1:STAGES];
  logic [3:0]  stage_row [1:STAGES];
  logic [3:0]  stage_col [1:STAGES];
  logic        stage_diag [1:STAGES];
  logic [4:0]  retire_stage;
  logic        drained;

  // exponents and scalars
  logic [6:0]  exp_b;
  logic [6:0]  exp_w;
  logic [6:0]  exp_t;
  logic [6:0]  exp_z;
  logic [6:0]  norm_exp;
  logic [39:0] magnitude;
  logic        prescanned;
  logic        final_row;
  logic signed [43:0] quad;
  logic signed [7:0]  shift_amount;
  logic [16:0] recip_q;
  logic [6:0]  recip_shift;
  logic        recip_start;
  logic        recip_done;
  logic [16:0] recip_q_out;
  logic [6:0]  recip_shift_out;
  logic [15:0] lambda_q;
  logic [48:0] scalar_base;
  logic        energy_fetch;
  logic        energy_fetched;
  logic        scalar_subtract;
  logic [17:0] factor_half;
  logic [17:0] factor_full;
  logic [15:0] half_excess;
  logic [13:0] excess_high_square;
  logic [14:0] excess_cross;
  logic [15:0] excess_low_square;
  logic [29:0] excess_square;

  // vectors and accumulators
  logic signed [17:0] vec_a_re;
  logic signed [17:0] vec_a_im;
  logic signed [17:0] vec_b_re;
  logic signed [17:0] vec_b_im;
  logic signed [17:0] vec_col_re;
  logic signed [17:0] vec_col_im;
  logic        read_a;
  logic        read_b;
  logic        norm_write;
  logic        from_product;
  logic        from_own;
  logic        source_read;
  logic        source_acc;
  logic [7:0]  source_addr;
  logic signed [31:0] source_re;
  logic signed [31:0] source_im;
  logic signed [31:0] column_re;
  logic signed [31:0] column_im;
  logic signed [31:0] drop1_re;
  logic signed [31:0] drop1_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;
  logic        column_last;
  logic        scatter_write;
  logic        total_write;
  logic        result_write;
  logic [63:0] result_data;

  // multiplier ports
  logic signed [17:0] mac1_a_re;
  logic signed [17:0] mac1_a_im;
  logic signed [31:0] mac1_b_re;
  logic signed [31:0] mac1_b_im;
  logic               mac1_b_conj;
  logic signed [51:0] mac1_p_re;
  logic signed [51:0] mac1_p_im;

  // shifter ports
  logic signed [51:0] shift_in_re;
  logic signed [51:0] shift_in_im;
  logic signed [47:0] shift48_re;
  logic signed [31:0] shift32_re;
  logic signed [31:0] shift32_im;
  logic               shift_over_re;
  logic               shift_over_im;
  logic signed [17:0] shift18_re;
  logic signed [17:0] shift18_im;

  // rank-one tail
  logic signed [31:0] entry_re;
  logic signed [31:0] entry_im;
  logic signed [32:0] update_re;
  logic signed [32:0] update_im;
  logic signed [31:0] difference_re;
  logic signed [31:0] difference_im;
  logic signed [31:0] term_re;
  logic signed [31:0] term_im;
  logic [17:0] row_factor;
  logic        row_active;
  logic        col_active;
  logic [15:0] below_ceiling;
  logic        term_over;
  logic        difference_over;
  logic        scaled_over;
  logic        final_over;
  logic signed [51:0] scaled_re;
  logic signed [51:0] scaled_im;
  logic signed [31:0] final_re;
  logic signed [31:0] final_im;
  logic        final_valid;
  logic [7:0]  late_addr;
  logic [7:0]  final_addr;

  // memory requests by stage
  logic        read_early;
  logic        read_late;
  logic        write_column;
  logic        write_init;

  logic signed [31:0] rdata_re;
  logic signed [31:0] rdata_im;

  function automatic logic [7:0] tri_addr(input logic [4:0] row, input logic [4:0] col);
    logic [9:0] product;
    product = 10'(col) * 10'(col + 5'd1);
    return 8'(product >> 1) + 8'(row);
  endfunction

  function automatic logic signed [31:0] negate_sat(input logic signed [31:0] value);
    return (value == -32'sh80000000) ? 32'sh7fffffff : -value;
  endfunction

  function automatic logic [39:0] ones_magnitude(input logic signed [51:0] value);
    return 40'(value[51] ? ~value : value);
  endfunction

  assign busy = (step != STEP_IDLE);
  assign rdata_re = mem_rdata[31:0];
  assign rdata_im = mem_rdata[63:32];

  // decide when a phase has drained
  always_comb begin
    drained = !final_valid;
    for (int stage = 1; stage <= STAGES; stage++) begin
      if (stage_valid[stage] && (5'(stage) <= retire_stage)) begin
        drained = 1'b0;
      end
    end
  end

  // emit one item a cycle, or every other cycle for rank-one updates
  always_comb begin
    emit_fire = emitting & ~emit_gap;
    emit_diag = (emit_row == emit_col);
    case (emit_kind)
      ITEM_MATVEC, ITEM_COLSUM, ITEM_RANK1, ITEM_INIT: emit_addr = tri_addr(emit_row, emit_col);
      ITEM_CLEAR: emit_addr = Z_BASE + 8'(emit_row);
      ITEM_COLUMN: emit_addr = tri_addr(emit_row, size);
      ITEM_DIAG: emit_addr = tri_addr(size, size);
      default: emit_addr = 8'(emit_row);
    endcase
  end

  // lambda^-1/2 is the first-order 1 + (1 - lambda)/2, rounded up, for LAMBDA from 0x2BEE. Below that it stays at
  // 92,681 / 2^16, so that its square still fits the multiplier's signed 18-bit operand.
  always_comb begin
    half_excess = 16'((17'h10000 - 17'(lambda) + 17'd1) >> 1);
    if (half_excess > 16'd27145) begin
      half_excess = 16'd27145;
    end
  end

  // lambda^-1 is the square of lambda^-1/2 rounded up, so that the scale of every entry of P is at least the product
  // of its row's and its column's factors, and exceeds it only where both are lambda^-1/2, by the same amount in
  // every such entry. With f = factor_half = 2^16 + x, f^2 / 2^16 = 2^16 + 2x + x^2 / 2^16, and x^2 is summed from
  // x's two bytes, one stage each. factor_half is set as a command starts and factor_full follows it three
  // cycles later, long before the rank-one update of an RLS command reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_high_square <= '0;
      excess_cross <= '0;
      excess_low_square <= '0;
      excess_square <= '0;
      factor_full <= '0;
    end else begin
      excess_high_square <= factor_half[14:8] * factor_half[14:8];
      excess_cross <= factor_half[14:8] * factor_half[7:0];
      excess_low_square <= factor_half[7:0] * factor_half[7:0];
      excess_square <= (30'(excess_high_square) << 16) + (30'(excess_cross) << 9) + 30'(excess_low_square);
      factor_full <= 18'h10000 + 18'({factor_half[14:0], 1'b0}) + 18'((31'(excess_square) + 31'hffff) >> 16);
    end
  end

  // sequence and emit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      mode <= CMD_BORDER;
      size <= '0;
      launched <= 1'b0;
      norm_stage <= '0;
      norm_to_a <= 1'b0;
      norm_to_b <= 1'b0;
      emitting <= 1'b0;
      emit_kind <= ITEM_MATVEC;
      emit_row <= '0;
      emit_col <= '0;
      emit_limit <= '0;
      emit_gap <= 1'b0;
      retire_stage <= '0;
      done <= 1'b0;
      accepted <= 1'b0;
      exp_b <= '0;
      exp_w <= '0;
      exp_t <= '0;
      exp_z <= '0;
      norm_exp <= '0;
      shift_amount <= '0;
      recip_start <= 1'b0;
      recip_q <= '0;
      recip_shift <= '0;
      factor_half <= '0;
      scalar_base <= '0;
      energy_fetched <= 1'b0;
      lambda_q <= '0;
      scalar_subtract <= 1'b0;
    end else begin
      done <= 1'b0;
      recip_start <= 1'b0;
      energy_fetched <= energy_fetch;
      if (energy_fetched) begin
        scalar_base <= 49'(mem_rdata[31:0]);
      end

      // advance the emit counters
      if (emitting) begin
        if (emit_kind == ITEM_RANK1) begin
          emit_gap <= ~emit_gap;
        end
        if (emit_fire) begin
          // Take the diagonal of each column first, so that it reads v[col] for the rest of the column. Each
          // entry above the diagonal then goes through the multiplier twice, for its row and for its column.
          if (emit_kind == ITEM_MATVEC && emit_row == emit_col) begin
            if (emit_col != 5'd0) begin
              emit_row <= '0;
            end else begin
              emit_row <= 5'd1;
              emit_col <= 5'd1;
              if (emit_limit == 5'd1) begin
                emitting <= 1'b0;
              end
            end
          end else if (emit_kind == ITEM_MATVEC) begin
            emit_kind <= ITEM_COLSUM;
          end else if (emit_kind == ITEM_COLSUM) begin
            emit_kind <= ITEM_MATVEC;
            if (emit_row + 5'd1 == emit_col) begin
              emit_row <= emit_col + 5'd1;
              emit_col <= emit_col + 5'd1;
              if (emit_col + 5'd1 == emit_limit) begin
                emitting <= 1'b0;
              end
            end else begin
              emit_row <= emit_row + 5'd1;
            end
          end else if (emit_kind == ITEM_RANK1 || emit_kind == ITEM_INIT) begin
            if (emit_row == emit_col) begin
              emit_row <= '0;
              emit_col <= emit_col + 5'd1;
              if (emit_col + 5'd1 == emit_limit) begin
                emitting <= 1'b0;
              end
            end else begin
              emit_row <= emit_row + 5'd1;
            end
          end else begin
            emit_row <= emit_row + 5'd1;
            emit_col <= emit_col + 5'd1;
            if (emit_row + 5'd1 == emit_limit) begin
              emitting <= 1'b0;
            end
          end
        end
      end

      case (step)
        STEP_IDLE: begin
          if (cmd_valid) begin
            mode <= cmd_op;
            size <= cmd_size;
            launched <= 1'b0;
            norm_stage <= '0;
            exp_b <= '0;
            exp_w <= '0;
            lambda_q <= lambda;
            factor_half <= 18'h10000 + 18'(half_excess);
            case (cmd_op)
              CMD_BORDER: step <= STEP_NORM_B;
              CMD_RLS: step <= STEP_MATVEC_U;
              CMD_INIT: step <= STEP_INIT;
              default: step <= STEP_FINISH;
            endcase
          end
        end

        STEP_FINISH: begin
          done <= 1'b1;
          step <= STEP_IDLE;
        end

        STEP_RECIP: begin
          if (!launched) begin
            recip_start <= 1'b1;
            launched <= 1'b1;
          end else if (recip_done) begin
            recip_q <= recip_q_out;
            recip_shift <= recip_shift_out;
            launched <= 1'b0;
            step <= (mode == CMD_BORDER) ? STEP_COLUMN : STEP_NORM_K;
          end
        end

        STEP_NORM_B, STEP_NORM_W, STEP_NORM_T, STEP_NORM_Z, STEP_NORM_P, STEP_NORM_K: begin
          if (!launched) begin
            launched <= 1'b1;
            emitting <= (norm_count() != 5'd0) && !prescanned;
            emit_kind <= ITEM_SCAN;
            emit_row <= '0;
            emit_col <= '0;
            emit_limit <= norm_count();
            emit_gap <= 1'b0;
            retire_stage <= 5'd6;
            norm_stage <= 2'd0;
            norm_to_a <= (step != STEP_NORM_T) && (step != STEP_NORM_K);
            norm_to_b <= (step != STEP_NORM_W) && (step != STEP_NORM_P);
          end else if (!emitting && drained) begin
            case (norm_stage)
              2'd0: begin
                norm_exp <= norm_exponent(magnitude);
                norm_stage <= 2'd1;
              end
              2'd1: begin
                shift_amount <= 8'(norm_exp);
                emitting <= (norm_count() != 5'd0);
                emit_kind <= ITEM_NORM;
                emit_row <= '0;
                emit_col <= '0;
                emit_limit <= norm_count();
                retire_stage <= 5'd9;
                norm_stage <= 2'd2;
              end
              default: begin
                launched <= 1'b0;
                case (step)
                  STEP_NORM_B: begin
                    exp_b <= norm_exp;
                    step <= STEP_MATVEC_B;
                  end
                  STEP_NORM_W: begin
                    exp_w <= norm_exp + 7'(DROP);
                    step <= STEP_DOT;
                  end
                  STEP_NORM_T: begin
                    exp_t <= norm_exp;
                    step <= STEP_RANK1;
                  end
                  STEP_NORM_Z: begin
                    exp_z <= norm_exp;
                    step <= STEP_MATVEC_Z;
                  end
                  STEP_NORM_P: begin
                    exp_w <= norm_exp + 7'(DROP);
                    step <= STEP_DOT;
                  end
                  default: begin
                    exp_t <= norm_exp;
                    step <= STEP_TAPS;
                  end
                endcase
              end
            endcase
          end
        end

        default: begin
          if (!launched) begin
            launched <= 1'b1;
            emit_row <= '0;
            emit_col <= '0;
            emit_gap <= 1'b0;
            case (step)
              STEP_MATVEC_B, STEP_MATVEC_U: begin
                emit_kind <= ITEM_MATVEC;
                emit_limit <= size;
                emitting <= (size != 5'd0);
                retire_stage <= 5'd6;
              end
              STEP_MATVEC_Z: begin
                emit_kind <= ITEM_MATVEC;
                emit_limit <= size + 5'd1;
                emitting <= 1'b1;
                retire_stage <= 5'd6;
              end
              STEP_DOT: begin
                emit_kind <= ITEM_DOT;
                emit_limit <= size;
                emitting <= (size != 5'd0);
                retire_stage <= 5'd6;
              end
              STEP_SCALAR: begin
                emit_kind <= ITEM_SCALAR;
                emit_limit <= 5'd1;
                emitting <= 1'b1;
                retire_stage <= 5'd9;
                if (mode != CMD_BORDER) begin
                  scalar_base <= 49'(lambda_q);
                end
                scalar_subtract <= (mode == CMD_BORDER);
                shift_amount <= (mode == CMD_BORDER) ? 8'sd48 - 8'(exp_w) - 8'(2 * exp_b) : 8'sd41 - 8'(exp_w);
              end
              STEP_COLUMN: begin
                emit_kind <= ITEM_COLUMN;
                emit_limit <= size;
                emitting <= (size != 5'd0);
                retire_stage <= 5'd9;
                shift_amount <= 8'(recip_shift) - 8'(exp_w) - 8'(exp_b);
              end
              STEP_DIAG: begin
                emit_kind <= ITEM_DIAG;
                emit_limit <= 5'd1;
                emitting <= 1'b1;
                retire_stage <= 5'd9;
                shift_amount <= 8'(recip_shift) - 8'sd48;
              end
              STEP_RANK1: begin
                emit_kind <= ITEM_RANK1;
                emit_limit <= size;
                emitting <= (size != 5'd0);
                retire_stage <= 5'd15;
                shift_amount <= ((mode == CMD_BORDER) ? 8'sd48 : 8'sd41) + 8'(recip_shift) - 8'(exp_t) - 8'(2 * exp_w) - 8'(2 * exp_b);
              end
              STEP_HOUT: begin
                emit_kind <= ITEM_HOUT;
                emit_limit <= size + 5'd1;
                emitting <= 1'b1;
                retire_stage <= 5'd9;
                shift_amount <= 8'sd33 - 8'(DROP) - 8'(exp_z);
              end
              STEP_TAPS: begin
                emit_kind <= ITEM_STEP;
                emit_limit <= size;
                emitting <= (size != 5'd0);
                retire_stage <= 5'd9;
                shift_amount <= 8'sd26 + 8'(recip_shift) - 8'(exp_t) - 8'(exp_w);
              end
              STEP_INIT: begin
                emit_kind <= ITEM_INIT;
                emit_limit <= 5'd16;
                emitting <= 1'b1;
                retire_stage <= 5'd1;
              end
              default: begin
                emitting <= 1'b0;
              end
            endcase
          end else if (!emitting && drained) begin
            launched <= 1'b0;
            case (step)
              STEP_MATVEC_B: step <= STEP_NORM_W;
              STEP_DOT: step <= STEP_SCALAR;
              STEP_SCALAR: begin
                if (scalar_ok()) begin
                  step <= STEP_RECIP;
                end else begin
                  accepted <= 1'b0;
                  step <= STEP_FINISH;
                end
              end
              STEP_COLUMN: step <= STEP_DIAG;
              STEP_DIAG: step <= STEP_NORM_T;
              STEP_RANK1: begin
                accepted <= 1'b1;
                step <= (mode == CMD_BORDER) ? STEP_NORM_Z : STEP_FINISH;
              end
              STEP_MATVEC_Z: step <= STEP_HOUT;
              STEP_HOUT: step <= STEP_FINISH;
              STEP_MATVEC_U: step <= STEP_NORM_P;
              STEP_TAPS: step <= STEP_RANK1;
              STEP_INIT: begin
                if (emit_kind == ITEM_INIT) begin
                  emit_kind <= ITEM_CLEAR;
                  emit_row <= '0;
                  emit_col <= '0;
                  emit_limit <= 5'd16;
                  emitting <= 1'b1;
                  launched <= 1'b1;
                end else begin
                  step <= STEP_FINISH;
                end
              end
              default: step <= STEP_FINISH;
            endcase
          end
        end
      endcase
    end
  end

  function automatic logic [4:0] norm_count();
    case (step)
      STEP_NORM_Z: return size + 5'd1;
      default: return size;
    endcase
  endfunction

  function automatic logic [6:0] norm_exponent(input logic [39:0] value);
    logic [6:0] length;
    length = 7'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index]) begin
        length = 7'(bit_index + 1);
      end
    end
    return (length > 7'd17) ? length - 7'd17 : 7'd0;
  endfunction

  function automatic logic scalar_ok();
    if (mode == CMD_BORDER) begin
      return !scalar[48] && (scalar != '0) && (scalar >= {17'd0, schur_floor});
    end
    return !scalar[48] && (scalar != '0);
  endfunction

  // carry tags down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], emit_fire};
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[1] <= emit_kind;
    stage_row[1] <= emit_row[3:0];
    stage_col[1] <= emit_col[3:0];
    stage_diag[1] <= emit_diag;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_kind[stage] <= stage_kind[stage-1];
      stage_row[stage] <= stage_row[stage-1];
      stage_col[stage] <= stage_col[stage-1];
      stage_diag[stage] <= stage_diag[stage-1];
    end
  end

  // drive the macro of the chain
  assign energy_fetch = (step == STEP_DOT) && !launched && (mode == CMD_BORDER);

  always_comb begin
    read_early = emit_fire && (emit_kind == ITEM_MATVEC || emit_kind == ITEM_COLSUM);
    write_init = emit_fire && (emit_kind == ITEM_INIT || emit_kind == ITEM_CLEAR);
    read_late = stage_valid[TAIL-1] && (stage_kind[TAIL-1] == ITEM_RANK1);
    write_column = stage_valid[9] && (stage_kind[9] == ITEM_COLUMN || stage_kind[9] == ITEM_DIAG);
    result_write = stage_valid[9] && (stage_kind[9] == ITEM_HOUT || stage_kind[9] == ITEM_STEP);
    mem_enable = read_early | write_init | read_late | write_column | final_valid | result_write | (source_read & from_own) | energy_fetch;
    mem_write = write_init | write_column | final_valid | result_write;
    mem_addr = emit_addr;
    mem_wdata = '0;
    if (write_init) begin
      if (emit_kind == ITEM_INIT && emit_diag && slot_valid[emit_col[3:0]]) begin
        mem_wdata = {32'd0, init_p};
      end
    end else if (read_late) begin
      mem_addr = late_addr;
    end else if (write_column) begin
      mem_addr = tri_addr((stage_kind[9] == ITEM_DIAG) ? size : 5'(stage_row[9]), size);
      if (stage_kind[9] == ITEM_DIAG) begin
        mem_wdata = {32'd0, shift32_re};
      end else begin
        mem_wdata = {negate_sat(shift32_im), negate_sat(shift32_re)};
      end
    end else if (final_valid) begin
      mem_addr = final_addr;
      mem_wdata = {final_im, final_re};
    end else if (result_write) begin
      mem_addr = RESULT_BASE + 8'(stage_row[9]);
      mem_wdata = result_data;
    end else if (source_read && from_own) begin
      mem_addr = source_addr;
    end else if (energy_fetch) begin
      mem_addr = ENERGY_WORD;
    end
  end

  // H and the tap steps go to spare words of the chain's own macro, where the controller reads them
  always_comb begin
    if (stage_kind[9] == ITEM_HOUT) begin
      result_data = {32'(shift18_im), 32'(shift18_re)};
    end else begin
      result_data = {shift32_im, shift32_re};
    end
  end

  // Scaled vectors (q w and q p) are formed again by the multiplier wherever they are read, because
  // their 34-bit products would not fit a macro word.
  assign from_product = (step == STEP_NORM_T) || (step == STEP_NORM_K);
  assign from_own = (step == STEP_NORM_B) || (step == STEP_NORM_Z);

  // Read the accumulator or source word one stage before it is summed or shifted. The two products of
  // an entry take turns in the multiplier, so an accumulator read never meets an accumulator write.
  always_comb begin
    source_read = 1'b0;
    if (stage_valid[5]) begin
      case (stage_kind[5])
        ITEM_MATVEC: source_read = !stage_diag[5];
        ITEM_SCAN, ITEM_NORM: source_read = !from_product;
        ITEM_HOUT: source_read = 1'b1;
        default: source_read = 1'b0;
      endcase
    end
    source_acc = source_read && !from_own;
    if (from_own) begin
      source_addr = ((step == STEP_NORM_B) ? B_BASE : Z_BASE) + 8'(stage_row[5]);
    end else begin
      source_addr = ACC_BASE + 8'(stage_row[5]);
    end
  end

  always_comb begin
    if (from_own) begin
      source_re = rdata_re;
      source_im = rdata_im;
    end else begin
      source_re = $signed(vd_rdata[31:0]);
      source_im = $signed(vd_rdata[63:32]);
    end
  end

  // hold v[col] for the rest of its column
  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_kind[1] == ITEM_MATVEC && stage_diag[1]) begin
      vec_col_re <= vec_a_re;
      vec_col_im <= vec_a_im;
    end
  end

  // form the operands
  always_comb begin
    mac1_a_re = '0;
    mac1_a_im = '0;
    mac1_b_re = '0;
    mac1_b_im = '0;
    mac1_b_conj = 1'b0;
    if (stage_valid[1]) begin
      case (stage_kind[1])
        ITEM_MATVEC: begin
          mac1_a_re = stage_diag[1] ? vec_a_re : vec_col_re;
          mac1_a_im = stage_diag[1] ? vec_a_im : vec_col_im;
          mac1_b_re = rdata_re;
          mac1_b_im = rdata_im;
        end
        ITEM_COLSUM: begin
          mac1_a_re = vec_a_re;
          mac1_a_im = vec_a_im;
          mac1_b_re = rdata_re;
          mac1_b_im = rdata_im;
          mac1_b_conj = 1'b1;
        end
        ITEM_COLUMN, ITEM_SCAN, ITEM_NORM: begin
          mac1_a_re = 18'(recip_q);
          mac1_b_re = 32'(vec_a_re);
          mac1_b_im = 32'(vec_a_im);
        end
        ITEM_STEP: begin
          mac1_a_re = vec_b_re;
          mac1_a_im = vec_b_im;
          mac1_b_re = 32'($signed(residual[15:0]));
          mac1_b_im = 32'($signed(residual[31:16]));
        end
        ITEM_DOT: begin
          mac1_a_re = vec_a_re;
          mac1_a_im = vec_a_im;
          mac1_b_re = 32'(vec_b_re);
          mac1_b_im = 32'(vec_b_im);
          mac1_b_conj = 1'b1;
        end
        ITEM_RANK1: begin
          mac1_a_re = vec_b_re;
          mac1_a_im = vec_b_im;
          mac1_b_re = 32'(vec_a_re);
          mac1_b_im = 32'(vec_a_im);
          mac1_b_conj = 1'b1;
        end
        default: begin
        end
      endcase
    end
    // The scaling of a rank-one entry takes the multiplier in the idle cycle between two rank-one items.
    if (stage_valid[TAIL] && stage_kind[TAIL] == ITEM_RANK1) begin
      mac1_a_re = 18'(row_factor);
      mac1_a_im = '0;
      mac1_b_re = difference_re;
      mac1_b_im = difference_im;
      mac1_b_conj = 1'b0;
    end
  end

  ec_est_cmul u_mac1 (
    .clk    (clk),
    .a_re   (mac1_a_re),
    .a_im   (mac1_a_im),
    .b_re   (mac1_b_re),
    .b_im   (mac1_b_im),
    .b_conj (mac1_b_conj),
    .p_re   (mac1_p_re),
    .p_im   (mac1_p_im)
  );

  // pick the shifter input
  always_comb begin
    case (stage_kind[6])
      ITEM_STEP, ITEM_RANK1, ITEM_COLUMN: begin
        shift_in_re = mac1_p_re;
        shift_in_im = mac1_p_im;
      end
      ITEM_SCALAR: begin
        shift_in_re = 52'(quad);
        shift_in_im = '0;
      end
      ITEM_DIAG: begin
        shift_in_re = 52'(recip_q);
        shift_in_im = '0;
      end
      default: begin
        shift_in_re = from_product ? mac1_p_re : 52'(source_re);
        shift_in_im = from_product ? mac1_p_im : 52'(source_im);
      end
    endcase
  end

  ec_est_shift u_shift_re (
    .clk    (clk),
    .value  (shift_in_re),
    .amount (shift_amount),
    .out48  (shift48_re),
    .out32  (shift32_re),
    .over32 (shift_over_re),
    .out18  (shift18_re)
  );

  ec_est_shift u_shift_im (
    .clk    (clk),
    .value  (shift_in_im),
    .amount (shift_amount),
    .out48  (),
    .out32  (shift32_im),
    .over32 (shift_over_im),
    .out18  (shift18_im)
  );

  // Drop the low bits of each matrix product before it is summed, which keeps every sum in 32 bits.
  assign drop1_re = 32'(mac1_p_re >>> DROP);
  assign drop1_im = 32'(mac1_p_im >>> DROP);

  // sum a row and close a column
  always_comb begin
    sum_re = source_re + drop1_re;
    sum_im = source_im + drop1_im;
    total_re = stage_diag[6] ? drop1_re : column_re + drop1_re;
    total_im = stage_diag[6] ? drop1_im : column_im + drop1_im;
    column_last = stage_diag[6] ? (stage_col[6] == 4'd0) : (stage_row[6] + 4'd1 == stage_col[6]);
    scatter_write = stage_valid[6] && stage_kind[6] == ITEM_MATVEC && !stage_diag[6];
    total_write = stage_valid[6] && ((stage_kind[6] == ITEM_MATVEC && stage_diag[6]) || stage_kind[6] == ITEM_COLSUM) && column_last;
  end

  // W and P are scanned as the last column writes them, and q w as the column step forms it, which
  // saves their scan passes.
  assign prescanned = (step == STEP_NORM_W) || (step == STEP_NORM_P) || (step == STEP_NORM_T);
  assign final_row = (scatter_write || total_write) && (5'(stage_col[6]) + 5'd1 == size);

  // accumulate products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad <= '0;
      magnitude <= '0;
      column_re <= '0;
      column_im <= '0;
      scalar <= '0;
    end else begin
      if (!launched && step == STEP_DOT) begin
        quad <= '0;
      end
      if (!launched && (step == STEP_NORM_B || step == STEP_NORM_Z || step == STEP_NORM_K || step == STEP_MATVEC_B || step == STEP_MATVEC_U || step == STEP_COLUMN)) begin
        magnitude <= '0;
      end
      if (final_row) begin
        magnitude <= magnitude | ones_magnitude(52'(scatter_write ? sum_re : total_re)) | ones_magnitude(52'(scatter_write ? sum_im : total_im));
      end
      if (stage_valid[6]) begin
        case (stage_kind[6])
          ITEM_MATVEC: begin
            if (stage_diag[6]) begin
              column_re <= total_re;
              column_im <= total_im;
            end
          end
          ITEM_COLSUM: begin
            column_re <= total_re;
            column_im <= total_im;
          end
          ITEM_DOT: begin
            quad <= quad + 44'(mac1_p_re);
          end
          ITEM_SCAN, ITEM_COLUMN: begin
            magnitude <= magnitude | ones_magnitude(shift_in_re) | ones_magnitude(shift_in_im);
          end
          default: begin
          end
        endcase
      end
      if (stage_valid[9] && stage_kind[9] == ITEM_SCALAR) begin
        scalar <= scalar_base + (49'(shift48_re) ^ {49{scalar_subtract}}) + 49'(scalar_subtract);
      end
    end
  end

  // Keep the two vector operands in spare words of two idle macros, which read them back in time for the operand stage.
  assign vec_a_re = $signed(va_rdata[17:0]);
  assign vec_a_im = $signed(va_rdata[35:18]);
  assign vec_b_re = $signed(vb_rdata[17:0]);
  assign vec_b_im = $signed(vb_rdata[35:18]);

  always_comb begin
    read_a = emit_fire && (emit_kind == ITEM_MATVEC || emit_kind == ITEM_COLSUM || emit_kind == ITEM_DOT || emit_kind == ITEM_RANK1 || emit_kind == ITEM_COLUMN || ((emit_kind == ITEM_SCAN || emit_kind == ITEM_NORM) && from_product));
    read_b = emit_fire && (emit_kind == ITEM_DOT || emit_kind == ITEM_STEP || emit_kind == ITEM_RANK1);
    norm_write = stage_valid[9] && (stage_kind[9] == ITEM_NORM);
    va_enable = read_a || (norm_write && norm_to_a) || vec_write;
    va_write = !read_a;
    va_addr = VA_BASE + {4'd0, (read_a && emit_kind == ITEM_RANK1) ? emit_col[3:0] : read_a ? emit_row[3:0] : norm_write ? stage_row[9] : vec_index};
    va_wdata = norm_write ? {shift18_im, shift18_re} : vec_data;
  end

  always_comb begin
    vb_enable = read_b || (norm_write && norm_to_b) || vec_write;
    vb_write = !read_b;
    vb_addr = VB_BASE + {4'd0, read_b ? emit_row[3:0] : norm_write ? stage_row[9] : vec_index};
    vb_wdata = norm_write ? {shift18_im, shift18_re} : vec_data;
  end

  // keep the accumulator rows in the fourth macro
  always_comb begin
    vd_enable = source_acc || scatter_write || total_write;
    vd_write = scatter_write || total_write;
    if (scatter_write) begin
      vd_addr = ACC_BASE + 8'(stage_row[6]);
      vd_wdata = {sum_im, sum_re};
    end else if (total_write) begin
      vd_addr = ACC_BASE + 8'(stage_col[6]);
      vd_wdata = {total_im, total_re};
    end else begin
      vd_addr = source_addr;
      vd_wdata = {total_im, total_re};
    end
  end

  // hold the rank-one term for the entry read
  always_ff @(posedge clk) begin
    term_re <= shift32_re;
    term_im <= shift32_im;
    term_over <= shift_over_re | shift_over_im;
  end

  // Take each diagonal of P as the gain pass reads it. A slot at or above half of full scale, or
  // negative, is not divided by lambda, so that a direction that no regressor excites stops growing
  // before any entry saturates.
  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_kind[1] == ITEM_MATVEC && stage_diag[1]) begin
      below_ceiling[stage_col[1]] <= (rdata_re[31:30] == 2'b00);
    end
  end

  // subtract or add the rank-one term
  always_comb begin
    entry_re = rdata_re;
    entry_im = rdata_im;
    if (mode == CMD_RLS) begin
      update_re = 33'(entry_re) - 33'(term_re);
      update_im = 33'(entry_im) - 33'(term_im);
    end else begin
      update_re = 33'(entry_re) + 33'(term_re);
      update_im = 33'(entry_im) + 33'(term_im);
    end
    difference_re = (update_re > 33'sh07fffffff) ? 32'sh7fffffff : (update_re < -33'sh080000000) ? -32'sh80000000 : update_re[31:0];
    difference_im = (update_im > 33'sh07fffffff) ? 32'sh7fffffff : (update_im < -33'sh080000000) ? -32'sh80000000 : update_im[31:0];
    difference_over = (update_re > 33'sh07fffffff) || (update_re < -33'sh080000000) || (update_im > 33'sh07fffffff) || (update_im < -33'sh080000000);
    row_active = slot_valid[stage_row[TAIL]] & ref_active[slot_ref[2*stage_row[TAIL] +: 2]] & below_ceiling[stage_row[TAIL]];
    col_active = slot_valid[stage_col[TAIL]] & ref_active[slot_ref[2*stage_col[TAIL] +: 2]] & below_ceiling[stage_col[TAIL]];
    if (mode != CMD_RLS || (!row_active && !col_active)) begin
      row_factor = 18'h10000;
    end else if (row_active && col_active) begin
      row_factor = factor_full;
    end else begin
      row_factor = factor_half;
    end
  end

  // round the scaled entry and write it back
  always_comb begin
    scaled_re = (mac1_p_re + 52'sd32768) >>> 16;
    scaled_im = (mac1_p_im + 52'sd32768) >>> 16;
    scaled_over = (scaled_re > 52'sh7fffffff) || (scaled_re < -52'sh80000000) || (scaled_im > 52'sh7fffffff) || (scaled_im < -52'sh80000000);
  end

  // flag an RLS update that saturated a term, a sum or a scaled entry of P
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (step == STEP_IDLE && cmd_valid) begin
      saturated <= 1'b0;
    end else if (mode == CMD_RLS) begin
      if (stage_valid[TAIL] && stage_kind[TAIL] == ITEM_RANK1 && (term_over || difference_over)) begin
        saturated <= 1'b1;
      end
      if (final_valid && final_over) begin
        saturated <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= stage_valid[STAGES] && (stage_kind[STAGES] == ITEM_RANK1);
    end
  end

  // Count the rank-one addresses, because a column-major walk of the triangle visits its words in order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_addr <= '0;
      final_addr <= '0;
    end else if (!launched && step == STEP_RANK1) begin
      late_addr <= '0;
      final_addr <= '0;
    end else begin
      if (read_late) begin
        late_addr <= late_addr + 8'd1;
      end
      if (final_valid) begin
        final_addr <= final_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    final_over <= scaled_over;
    final_re <= (scaled_re > 52'sh7fffffff) ? 32'sh7fffffff : (scaled_re < -52'sh80000000) ? -32'sh80000000 : scaled_re[31:0];
    if (stage_diag[STAGES]) begin
      final_im <= '0;
    end else begin
      final_im <= (scaled_im > 52'sh7fffffff) ? 32'sh7fffffff : (scaled_im < -52'sh80000000) ? -32'sh80000000 : scaled_im[31:0];
    end
  end

  // share one reciprocal between bordering and tracking
  ec_est_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .value    (scalar[47:0]),
    .done     (recip_done),
    .quotient (recip_q_out),
    .shift    (recip_shift_out)
  );

endmodule
