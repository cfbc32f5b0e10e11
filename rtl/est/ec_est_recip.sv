// Saturating reciprocal

module ec_est_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] value,
  output logic        done,
  output logic [16:0] quotient,
  output logic [6:0]  shift
);

  typedef enum logic [1:0] {
    IDLE,
    FIND,
    ALIGN,
    DIVIDE
  } state_t;

  state_t      state;
  logic [47:0] operand;
  logic        zero;
  logic [5:0]  top;
  logic [5:0]  top_found;
  logic [15:0] divisor;
  logic [16:0] remainder;
  logic [4:0]  steps;
  logic [15:0] difference;

  // The caller holds the value until done, so it is read in place and a zero counts as one.
  assign zero = (value == '0);
  assign operand = {value[47:1], value[0] | zero};

  // find the leading one
  always_comb begin
    top_found = 6'd0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (operand[bit_index]) begin
        top_found = 6'(bit_index);
      end
    end
    difference = 16'(remainder - {1'b0, divisor});
  end

  // Run a restoring division of 2^31 by the 16-bit mantissa, one quotient bit a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      quotient <= '0;
      shift <= '0;
      top <= '0;
      divisor <= '0;
      remainder <= '0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FIND;
          end
        end
        FIND: begin
          top <= top_found;
          state <= ALIGN;
        end
        ALIGN: begin
          divisor <= 16'((operand << (6'd47 - top)) >> 32);
          remainder <= 17'h08000;
          quotient <= '0;
          shift <= 7'(top) + 7'd16;
          steps <= 5'd0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (remainder >= {1'b0, divisor}) begin
            quotient <= {quotient[15:0], 1'b1};
            remainder <= {difference, 1'b0};
          end else begin
            quotient <= {quotient[15:0], 1'b0};
            remainder <= {remainder[15:0], 1'b0};
          end
          steps <= steps + 5'd1;
          if (steps == 5'd16) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
