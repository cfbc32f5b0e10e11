// Complex magnitude squared

module ec_est_square (
  input  logic               clk,
  input  logic signed [15:0] re,
  input  logic signed [15:0] im,
  output logic        [31:0] power
);

  logic signed [15:0] re_high_square;
  logic signed [16:0] re_cross;
  logic        [15:0] re_low_square;
  logic signed [15:0] im_high_square;
  logic signed [16:0] im_cross;
  logic        [15:0] im_low_square;
  logic        [31:0] re_square;
  logic        [31:0] im_square;

  // Square each part from its two bytes, so that a stage holds only 8x8 products.
  always_ff @(posedge clk) begin
    re_high_square <= 16'($signed(re[15:8]) * $signed(re[15:8]));
    re_cross <= 17'($signed(re[15:8]) * $signed({1'b0, re[7:0]}));
    re_low_square <= re[7:0] * re[7:0];
    im_high_square <= 16'($signed(im[15:8]) * $signed(im[15:8]));
    im_cross <= 17'($signed(im[15:8]) * $signed({1'b0, im[7:0]}));
    im_low_square <= im[7:0] * im[7:0];
  end

  // sum the byte products
  always_ff @(posedge clk) begin
    re_square <= 32'((33'(re_high_square) <<< 16) + (33'(re_cross) <<< 9) + 33'(re_low_square));
    im_square <= 32'((33'(im_high_square) <<< 16) + (33'(im_cross) <<< 9) + 33'(im_low_square));
  end

  // add the parts
  always_ff @(posedge clk) begin
    power <= re_square + im_square;
  end

endmodule
