// Lane correlator

module ec_lane_correlator #(
  parameter bit SWEEPS = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               first,
  input  logic               last,
  input  logic               load,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic [31:0]        b,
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
  logic               product_enable;
  logic               product_first;
  logic               product_last;
  logic signed [26:0] p0_high;
  logic signed [27:0] p0_low;
  logic signed [26:0] p1_high;
  logic signed [27:0] p1_low;
  logic signed [26:0] p2_high;
  logic signed [27:0] p2_low;
  logic signed [41:0] acc_base_re;
  logic signed [41:0] acc_base_im;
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
  end

  // A correlator that only serves passes sees 8-bit residuals, so it keeps the low bytes only.
  if (SWEEPS) begin : g_full
    always_ff @(posedge clk) begin
      operand_b <= enable ? b : 32'd0;
    end
  end else begin : g_narrow
    logic [7:0] operand_b_re;
    logic [7:0] operand_b_im;

    always_ff @(posedge clk) begin
      operand_b_re <= enable ? b[7:0] : 8'd0;
      operand_b_im <= enable ? b[23:16] : 8'd0;
    end

    assign operand_b = {{8{operand_b_im[7]}}, operand_b_im, {8{operand_b_re[7]}}, operand_b_re};
  end

  ec_lane_cmul u_cmul (
    .clk     (clk),
    .a_re    (operand_re),
    .a_sum   (operand_sum),
    .a_diff  (operand_diff),
    .b_re    (operand_b[15:0]),
    .b_im    (operand_b[31:16]),
    .p0_high (p0_high),
    .p0_low  (p0_low),
    .p1_high (p1_high),
    .p1_low  (p1_low),
    .p2_high (p2_high),
    .p2_low  (p2_low)
  );

  // follow the products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_enable <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_enable <= operand_enable;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  // A residual sweep loads every product alone, so the accumulator then shows the product itself.
  assign acc_base_re = (product_first | load) ? 42'sd0 : acc_re;
  assign acc_base_im = (product_first | load) ? 42'sd0 : acc_im;
  assign acc_next_re = acc_base_re + (42'(p1_high) <<< 8) + 42'(p1_low) - (42'(p0_high) <<< 8) - 42'(p0_low);
  assign acc_next_im = acc_base_im + (42'(p1_high) <<< 8) + 42'(p1_low) + (42'(p2_high) <<< 8) + 42'(p2_low);

  ec_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (product_enable | load),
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
    .enable    (product_enable & product_last),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_re <= acc_next_re[33:0];
    hold_im <= acc_next_im[33:0];
  end

endmodule
