// Scan shift testbench

`timescale 1ns / 1ps

// Count the rising edges at an SRAM macro's clock pin. In shift, each macro's clock gate passes every edge by its test
// enable, so the count must equal the core clock's.
module scan_macro_clock (
  input logic clk
);

  int edges = 0;

  always @(posedge clk) begin
    edges++;
  end

  // report when the testbench asks, ahead of its verdict
  always @(posedge scan_shift_tb.report) begin
    $display("scan: macro %m clocked %0d times", edges);
  end

endmodule

bind fakeram7_256x32 scan_macro_clock u_scan_clock (.clk(clk));
bind fakeram_256x64 scan_macro_clock u_scan_clock (.clk(clk));
bind fakeram_256x128 scan_macro_clock u_scan_clock (.clk(clk));
bind fakeram_32x46 scan_macro_clock u_scan_clock (.clk(clk));

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA = 256;
  localparam int MAX_CYCLES = 4096 + EXTRA;
  localparam real HALF_PERIOD = 5.0;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // chain lengths from the chain list, one hex word a chain
  logic [15:0] lengths [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;

`ifdef SCAN_TOP
  griffin_ec dut (
    .clk_core(clock),
    .cfg_clk(clock),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk_core(clock),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(HALF_PERIOD) clock = ~clock;

  int clock_edges = 0;
  logic report = 1'b0;

  always @(posedge clock) begin
    clock_edges++;
  end

  // Return the offset and inversion that explain what came out, or -1.
  function automatic int find_length(int chain, output bit inverted);
    for (int offset = 1; offset + EXTRA <= cycles; offset++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1'b1;
        for (int cycle = offset; cycle < cycles && match; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - offset] ^ flip[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          inverted = flip[0];
          return offset;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    string table_file;
    int seed;
    int longest;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    foreach (lengths[chain]) begin
      lengths[chain] = '0;
    end
    $readmemh(table_file, lengths);

    // size the run by the longest chain
    longest = 0;
    foreach (lengths[chain]) begin
      if (lengths[chain] == 0) begin
        $fatal(1, "scan: chain %0d has no length in %s", chain, table_file);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: chain of %0d flops is longer than the testbench allows", longest);
    end
    $display("scan: shifting %0d chains for %0d cycles, seed %0d", CHAINS, cycles, seed);

    // draw one pattern a chain
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = $urandom_range(1, 0) == 1;
      end
    end

    // Apply each bit on the falling edge and read scan_out just before the rising edge, so the
    // bit that entered n rising edges ago is at the output of the n-th flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle % 1024 == 1023) begin
        $display("scan: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // count the clock edges of the shift and of each macro
    $display("scan: core clock rose %0d times", clock_edges);
    report = 1'b1;
    #0.1;

    // compare each chain after its own length
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      int wrong;
      int compared;
      length = int'(lengths[chain]);
      inverted = length[0];
      wrong = 0;
      compared = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        compared++;
        if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ inverted)) begin
          wrong++;
        end
      end
      if (compared < EXTRA) begin
        failed++;
        $display("scan: chain %0d FAILED, only %0d bits compared", chain, compared);
      end else if (wrong == 0) begin
        passed++;
        $display("scan: chain %0d passed, %0d flops, %0s", chain, length,
                 inverted ? "inverted" : "not inverted");
      end else begin
        bit found_inverted;
        int found;
        found = find_length(chain, found_inverted);
        failed++;
        if (found < 0) begin
          $display("scan: chain %0d FAILED, %0d of %0d bits wrong after %0d flops, no length explains the output",
                   chain, wrong, cycles - length, length);
        end else begin
          $display("scan: chain %0d FAILED, %0d of %0d bits wrong after %0d flops, the output fits %0d flops %0s",
                   chain, wrong, cycles - length, length, found, found_inverted ? "inverted" : "not inverted");
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
