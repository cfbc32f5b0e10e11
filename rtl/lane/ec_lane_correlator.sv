// Lane correlator

module ec_lane_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               first,
  input  logic               last,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic [31:0]        b,
  output logic signed [34:0] product_re,
  output logic signed [34:0] product_im,
  output logic signed [41:0] acc_re,
  output logic signed [41:0] acc_im,
  output logic signed [33:0] hold_re,
  output logic signed [33:0] hold_im
);

  logic               operand_enable;
  logic               operand_first;
  logic               operand_last;
  logic signed [17:0] operand_re;
  logic signed [18:0] operand_sum;
  logic signed [18:0] operand_diff;
  logic [31:0]        operand_b;
  logic [1:0]         enable_pipe;
  logic [1:0]         first_pipe;
  logic [1:0]         last_pipe;
  logic signed [41:0] acc_next_re;
  logic signed [41:0] acc_next_im;
  logic               acc_clk;
  logic               hold_clk;

  // register the operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_enable <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_enable <= enable;
      operand_first <= first;
      operand_last <= last;
    end
  end

  // Zero idle operands to let a residual sweep add every correlator's product without a mask.
  always_ff @(posedge clk) begin
    operand_re <= enable ? a_re : 18'sd0;
    operand_sum <= enable ? 19'(a_re) + 19'(a_im) : 19'sd0;
    operand_diff <= enable ? 19'(a_im) - 19'(a_re) : 19'sd0;
    operand_b <= enable ? b : 32'd0;
  end

  ec_lane_cmul u_cmul (
    .clk    (clk),
    .a_re   (operand_re),
    .a_sum  (operand_sum),
    .a_diff (operand_diff),
    .b_re   (operand_b[15:0]),
    .b_im   (operand_b[31:16]),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  // follow the products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_pipe <= 2'd0;
      first_pipe <= 2'd0;
      last_pipe <= 2'd0;
    end else begin
      enable_pipe <= {enable_pipe[0], operand_enable};
      first_pipe <= {first_pipe[0], operand_first};
      last_pipe <= {last_pipe[0], operand_last};
    end
  end

  // accumulate
  assign acc_next_re = first_pipe[1] ? 42'(product_re) : acc_re + 42'(product_re);
  assign acc_next_im = first_pipe[1] ? 42'(product_im) : acc_im + 42'(product_im);

  ec_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (enable_pipe[1]),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= acc_next_re;
    acc_im <= acc_next_im;
  end

  // Keep each finished sum apart, because the next sub-pass starts in the following cycle.
  ec_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (enable_pipe[1] & last_pipe[1]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_re <= acc_next_re[33:0];
    hold_im <= acc_next_im[33:0];
  end

endmodule
