// Complex multiplier, three-product form

module ec_est_cmul (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [31:0] b_re,
  input  logic signed [31:0] b_im,
  input  logic               b_conj,
  output logic signed [51:0] p_re,
  output logic signed [51:0] p_im
);

  logic signed [17:0] a_re_q;
  logic signed [17:0] a_im_q;
  logic signed [31:0] b_re_q;
  logic signed [31:0] b_im_q;
  logic               b_conj_q;
  logic signed [31:0] b_im_used;

  logic signed [18:0] a_sum;
  logic signed [18:0] a_diff;
  logic signed [32:0] b_sum;
  logic signed [17:0] a_re_d;
  logic signed [18:0] a_sum_copy;
  logic signed [18:0] a_diff_copy;
  logic signed [17:0] a_re_copy;
  logic signed [31:0] b_re_d;
  logic signed [31:0] b_im_d;

  logic signed [26:0] part0 [5];
  logic signed [26:0] part1 [5];
  logic signed [26:0] part2 [5];

  logic signed [51:0] prod0;
  logic signed [51:0] prod1;
  logic signed [51:0] prod2;

  // register operands
  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
    b_conj_q <= b_conj;
  end

  // Conjugate B here rather than before the operand register, and saturate the negated minimum.
  assign b_im_used = !b_conj_q ? b_im_q : (b_im_q == -32'sh80000000) ? 32'sh7fffffff : -b_im_q;

  // Form the pre-sums of the three-product form of Signal Processing Logic Implementation for Compressive
  // Sensing Digital Receiver (section 5, equation 14): P0 = (Ar+Ai)Bi, P1 = (Br+Bi)Ar, P2 = (Ai-Ar)Br.
  always_ff @(posedge clk) begin
    a_sum <= 19'(a_re_q) + 19'(a_im_q);
    a_diff <= 19'(a_im_q) - 19'(a_re_q);
    b_sum <= 33'(b_re_q) + 33'(b_im_used);
    a_re_d <= a_re_q;
    a_sum_copy <= 19'(a_re_q) + 19'(a_im_q);
    a_diff_copy <= 19'(a_im_q) - 19'(a_re_q);
    a_re_copy <= a_re_q;
    b_re_d <= b_re_q;
    b_im_d <= b_im_used;
  end

  // Split each wide operand into five slices, so that one stage holds no more than a 19x8 product. The two
  // upper slices read copies of the short operands, which halves the load on those registers.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 3; slice++) begin
      part0[slice] <= 27'(a_sum * $signed({1'b0, b_im_d[6*slice +: 6]}));
      part1[slice] <= 27'(a_re_d * $signed({1'b0, b_sum[6*slice +: 6]}));
      part2[slice] <= 27'(a_diff * $signed({1'b0, b_re_d[6*slice +: 6]}));
    end
    part0[3] <= 27'(a_sum_copy * $signed({1'b0, b_im_d[24:18]}));
    part1[3] <= 27'(a_re_copy * $signed({1'b0, b_sum[24:18]}));
    part2[3] <= 27'(a_diff_copy * $signed({1'b0, b_re_d[24:18]}));
    part0[4] <= 27'(a_sum_copy * $signed(b_im_d[31:25]));
    part1[4] <= 27'(a_re_copy * $signed(b_sum[32:25]));
    part2[4] <= 27'(a_diff_copy * $signed(b_re_d[31:25]));
  end

  // sum the slice products
  always_ff @(posedge clk) begin
    prod0 <= 52'(part0[0]) + (52'(part0[1]) <<< 6) + (52'(part0[2]) <<< 12) + (52'(part0[3]) <<< 18) + (52'(part0[4]) <<< 25);
    prod1 <= 52'(part1[0]) + (52'(part1[1]) <<< 6) + (52'(part1[2]) <<< 12) + (52'(part1[3]) <<< 18) + (52'(part1[4]) <<< 25);
    prod2 <= 52'(part2[0]) + (52'(part2[1]) <<< 6) + (52'(part2[2]) <<< 12) + (52'(part2[3]) <<< 18) + (52'(part2[4]) <<< 25);
  end

  // combine into real and imaginary parts
  always_ff @(posedge clk) begin
    p_re <= prod1 - prod0;
    p_im <= prod1 + prod2;
  end

endmodule
