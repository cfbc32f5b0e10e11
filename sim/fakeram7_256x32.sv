// fakeram7_256x32 simulation model

module fakeram7_256x32 (
  output logic [31:0]    rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [31:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [31:0] memory [256];

  // write plainly
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Drive X after every cycle without a read, so a user that samples outside the read data cycle shows up.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
