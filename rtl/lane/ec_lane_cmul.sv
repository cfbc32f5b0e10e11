// Lane complex multiplier

module ec_lane_cmul (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [18:0] a_sum,
  input  logic signed [18:0] a_diff,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [26:0] p0_high,
  output logic signed [27:0] p0_low,
  output logic signed [26:0] p1_high,
  output logic signed [27:0] p1_low,
  output logic signed [26:0] p2_high,
  output logic signed [27:0] p2_low
);

  // Split each of P0 = (Ar+Ai)Bi, P1 = (Br+Bi)Ar and P2 = (Ai-Ar)Br at bit 8 of the B operand. The
  // register holds six short products, which meet the slow corner. The user joins the halves in
  // the sum that follows, so that no full-width product is registered and one adder tree does it all.

  logic signed [8:0]  b_sum_high;
  logic        [8:0]  b_sum_low;
  logic signed [26:0] p0_high_next;
  logic signed [27:0] p0_low_next;
  logic signed [26:0] p1_high_next;
  logic signed [27:0] p1_low_next;
  logic signed [26:0] p2_high_next;
  logic signed [27:0] p2_low_next;

  // add the B halves apart
  assign b_sum_high = 9'($signed(b_re[15:8])) + 9'($signed(b_im[15:8]));
  assign b_sum_low = {1'b0, b_re[7:0]} + {1'b0, b_im[7:0]};

  // form the split products
  assign p0_high_next = 27'(a_sum) * 27'($signed(b_im[15:8]));
  assign p0_low_next = 28'(a_sum) * 28'($signed({1'b0, b_im[7:0]}));
  assign p1_high_next = 27'(a_re) * 27'(b_sum_high);
  assign p1_low_next = 28'(a_re) * 28'($signed({1'b0, b_sum_low}));
  assign p2_high_next = 27'(a_diff) * 27'($signed(b_re[15:8]));
  assign p2_low_next = 28'(a_diff) * 28'($signed({1'b0, b_re[7:0]}));

  always_ff @(posedge clk) begin
    p0_high <= p0_high_next;
    p0_low <= p0_low_next;
    p1_high <= p1_high_next;
    p1_low <= p1_low_next;
    p2_high <= p2_high_next;
    p2_low <= p2_low_next;
  end

endmodule
