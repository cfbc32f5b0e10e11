// Reference snapshot

module ec_top_snapshot (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [9:0]   position,
  output logic [127:0] read_data
);

  logic         write_clk;
  logic [2:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata [3];

  // register the macro pins
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= 1'b0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        macro_enable[m] <= (write_enable | read_enable) & (position[9:8] == m[1:0]);
      end
      macro_write <= write_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    macro_addr <= position[7:0];
  end

  // load write data only on a write
  ec_clock_gate u_write_gate (
    .clk       (clk_core),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_wdata <= write_data;
  end

  // position p is in macro p/256 at address p%256
  for (genvar m = 0; m < 3; m++) begin : g_macro
    ec_sram_256x128 u_sram (
      .clk     (clk_core),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (macro_enable[m]),
      .write   (macro_write),
      .addr    (macro_addr),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[m]),
      .rvalid  ()
    );
  end

  // Merge the reads with an OR, because a wrapper gives zeros in every cycle without read data.
  assign read_data = macro_rdata[0] | macro_rdata[1] | macro_rdata[2];

endmodule
