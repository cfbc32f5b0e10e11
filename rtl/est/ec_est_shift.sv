// Rounding shifter with saturation

module ec_est_shift (
  input  logic               clk,
  input  logic signed [51:0] value,
  input  logic signed [7:0]  amount,
  output logic signed [47:0] out48,
  output logic signed [31:0] out32,
  output logic               over32,
  output logic signed [17:0] out18
);

  logic signed [51:0] value_q;
  logic               shift_left;
  logic [5:0]         left_amount;
  logic [5:0]         right_amount;
  logic [5:0]         sign_bits;
  logic               left_overflow;
  logic signed [48:0] left_value;
  logic signed [51:0] right_value;
  logic signed [56:0] partial;
  logic               round_up;
  logic signed [56:0] rounded;

  // register the input and split the amount into a left and a right shift
  always_ff @(posedge clk) begin
    value_q <= value;
    shift_left <= (amount <= 8'sd0);
    left_amount <= (amount < -8'sd63) ? 6'd63 : (amount <= 8'sd0) ? 6'(-amount) : 6'd0;
    right_amount <= (amount > 8'sd51) ? 6'd51 : (amount > 8'sd0) ? 6'(amount - 8'sd1) : 6'd0;
  end

  // count the redundant sign bits, which tell whether a left shift still fits 49 bits
  always_comb begin
    sign_bits = 6'd51;
    for (int bit_index = 0; bit_index < 51; bit_index++) begin
      if (value_q[bit_index] != value_q[51]) begin
        sign_bits = 6'(50 - bit_index);
      end
    end
    left_overflow = (value_q != '0) && (7'(sign_bits) < 7'd3 + 7'(left_amount));
    left_value = 49'(value_q <<< left_amount);
    right_value = value_q >>> right_amount;
  end

  // Clamp a left shift to 49 bits here, because every output saturates at 48 bits or less.
  always_ff @(posedge clk) begin
    round_up <= !shift_left;
    if (!shift_left) begin
      partial <= 57'(right_value);
    end else if (left_overflow) begin
      partial <= value_q[51] ? -57'sd281474976710656 : 57'sd281474976710655;
    end else begin
      partial <= 57'(left_value);
    end
  end

  // add the last half
  always_comb begin
    rounded = round_up ? ((partial + 57'sd1) >>> 1) : partial;
  end

  // saturate to each width
  always_ff @(posedge clk) begin
    out48 <= (rounded > 57'sd140737488355327) ? 48'sh7fffffffffff : (rounded < -57'sd140737488355328) ? -48'sh800000000000 : rounded[47:0];
    out32 <= (rounded > 57'sd2147483647) ? 32'sh7fffffff : (rounded < -57'sd2147483648) ? -32'sh80000000 : rounded[31:0];
    over32 <= (rounded > 57'sd2147483647) || (rounded < -57'sd2147483648);
    out18 <= (rounded > 57'sd131071) ? 18'sh1ffff : (rounded < -57'sd131072) ? -18'sh20000 : rounded[17:0];
  end

endmodule
