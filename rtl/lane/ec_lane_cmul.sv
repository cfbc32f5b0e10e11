// Lane complex multiplier

module ec_lane_cmul (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [18:0] a_sum,
  input  logic signed [18:0] a_diff,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [34:0] p_re,
  output logic signed [34:0] p_im
);

  // Split each of P0 = (Ar+Ai)Bi, P1 = (Br+Bi)Ar and P2 = (Ai-Ar)Br at bit 8 of the B operand. The
  // first stage then holds six short products, which meet the slow corner, and the second adds them.

  logic signed [8:0]  b_sum_high;
  logic        [8:0]  b_sum_low;
  logic signed [26:0] p0_high_next;
  logic signed [27:0] p0_low_next;
  logic signed [26:0] p1_high_next;
  logic signed [27:0] p1_low_next;
  logic signed [26:0] p2_high_next;
  logic signed [27:0] p2_low_next;

  logic signed [26:0] p0_high;
  logic signed [27:0] p0_low;
  logic signed [26:0] p1_high;
  logic signed [27:0] p1_low;
  logic signed [26:0] p2_high;
  logic signed [27:0] p2_low;

  logic signed [35:0] p0_full;
  logic signed [35:0] p1_full;
  logic signed [35:0] p2_full;
  logic signed [35:0] re_full;
  logic signed [35:0] im_full;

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

  // join the halves
  assign p0_full = (36'(p0_high) <<< 8) + 36'(p0_low);
  assign p1_full = (36'(p1_high) <<< 8) + 36'(p1_low);
  assign p2_full = (36'(p2_high) <<< 8) + 36'(p2_low);
  assign re_full = p1_full - p0_full;
  assign im_full = p1_full + p2_full;

  always_ff @(posedge clk) begin
    p_re <= re_full[34:0];
    p_im <= im_full[34:0];
  end

endmodule
