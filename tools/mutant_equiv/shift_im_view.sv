// Imaginary shifter as the matrix uses it

module shift_im_view (
  input  logic               clk,
  input  logic signed [51:0] value,
  input  logic signed [7:0]  amount,
  output logic signed [31:0] out32,
  output logic               over32,
  output logic signed [17:0] out18
);

  // Leave the 48-bit output open, as u_matrix.u_shift_im does.
  ec_est_shift u_shift (
    .clk    (clk),
    .value  (value),
    .amount (amount),
    .out48  (),
    .out32  (out32),
    .over32 (over32),
    .out18  (out18)
  );

endmodule
