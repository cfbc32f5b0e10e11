// 256x128 SRAM wrapper

module ec_sram_256x128 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  output logic [127:0]   rdata,
  output logic           rvalid
);

  logic [127:0] read_word;

  // Clock the macro only in access cycles, because its clock pin draws power on every edge.
  logic macro_clk;

  ec_clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_word),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

  // mark cycles after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= enable & ~write;
    end
  end

  // Mask the macro output outside read data cycles, because the macro drives X or stale data there.
  assign rdata = read_word & {128{rvalid}};

endmodule
