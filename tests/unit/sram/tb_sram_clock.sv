// SRAM wrapper clock test
//
// Runs the four SRAM wrappers on a core clock of the sign-off period and checks, for each:
// - every rising edge of the macro clock falls on a rising edge of the core clock, with the core clock high;
// - the macro clock rises once for each cycle whose enable or scan enable was high before the core clock edge,
//   and never otherwise;
// - read data and the read-valid flag match a reference memory in every cycle, across gated stretches, back-to-back
//   accesses, reads after writes and a reset in the middle of a run.
// A gate clocked from the inverted core clock, or one whose test enable is lost, fails the first two checks.

`timescale 1ns / 1ps

// clock checks of one wrapper
module sram_clock_check #(
  parameter string NAME = "wrapper"
) (
  input logic clk,
  input logic macro_clk,
  input logic enable,
  input logic scan_en,
  output int  errors,
  output int  macro_edges,
  output int  expected_edges,
  output int  shift_edges
);

  initial begin
    errors = 0;
    macro_edges = 0;
    expected_edges = 0;
    shift_edges = 0;
  end

  // The enable and the scan enable change a quarter period after each rising edge, so here they hold the values
  // that the gate latched.
  always @(posedge clk) begin
    if (enable === 1'b1 || scan_en === 1'b1) begin
      expected_edges++;
    end
  end

  always @(posedge macro_clk) begin
    macro_edges++;
    if (scan_en === 1'b1) begin
      shift_edges++;
    end
    if (clk !== 1'b1) begin
      errors++;
      if (errors <= 5) begin
        $display("sram: %s: the macro clock rose at %0t with the core clock at %b", NAME, $time, clk);
      end
    end
  end

  // The count of macro edges must follow the count of enabled cycles within the same cycle.
  always @(negedge clk) begin
    if (macro_edges != expected_edges) begin
      errors++;
      if (errors <= 5) begin
        $display("sram: %s: %0d macro clock edges against %0d enabled cycles at %0t", NAME, macro_edges,
                 expected_edges, $time);
      end
    end
  end

endmodule

// reference memory and read checks of one wrapper
module sram_read_check #(
  parameter string NAME = "wrapper",
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     enable,
  input logic                     write,
  input logic [$clog2(DEPTH)-1:0] addr,
  input logic [WIDTH-1:0]         wdata,
  input logic [WIDTH-1:0]         rdata,
  input logic                     rvalid,
  output int                      errors,
  output int                      reads
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] expected;
  logic             expected_valid;
  logic             compare_data;
  logic             known [DEPTH];

  initial begin
    errors = 0;
    reads = 0;
    expected_valid = 1'b0;
    compare_data = 1'b0;
    foreach (known[index]) begin
      known[index] = 1'b0;
    end
  end

  always @(posedge clk) begin
    // Check the outputs late in the cycle that starts here against what the previous edge's inputs decided.
    #1;
    if (rvalid !== expected_valid) begin
      errors++;
      if (errors <= 5) begin
        $display("sram: %s: read-valid %b, expected %b at %0t", NAME, rvalid, expected_valid, $time);
      end
    end else if (compare_data && rdata !== expected) begin
      errors++;
      if (errors <= 5) begin
        $display("sram: %s: read %h, expected %h at %0t", NAME, rdata, expected, $time);
      end
    end else if (!expected_valid && rdata !== '0) begin
      errors++;
      if (errors <= 5) begin
        $display("sram: %s: masked read data %h at %0t", NAME, rdata, $time);
      end
    end else if (compare_data) begin
      reads++;
    end
  end

  // The inputs seen at the edge decide the next cycle's outputs. The macro writes in every enabled cycle, in reset
  // and in scan shift too. A read of a word that was never written is not compared, since the macro returns whatever
  // its array holds.
  always @(posedge clk) begin
    expected_valid <= (rst_n === 1'b1) && enable && !write;
    compare_data <= (rst_n === 1'b1) && enable && !write && known[addr];
    expected <= memory[addr];
    if (enable && write) begin
      memory[addr] <= wdata;
      known[addr] <= 1'b1;
    end
  end

endmodule

module tb_sram_clock;

  localparam real HALF_PERIOD = 1.01725 / 2.0;
  localparam int CYCLES = 4000;
  localparam int SHIFT_START = 3000;
  localparam int SHIFT_END = 3400;
  localparam int RESET_AT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // stimulus of each wrapper
  logic         en0, we0, en1, we1, en2, we2, en3, we3;
  logic [7:0]   addr0, addr1, addr2;
  logic [4:0]   addr3;
  logic [31:0]  wdata0;
  logic [63:0]  wdata1;
  logic [127:0] wdata2;
  logic [45:0]  wdata3;
  logic [31:0]  rdata0;
  logic [63:0]  rdata1;
  logic [127:0] rdata2;
  logic [45:0]  rdata3;
  logic         rvalid0, rvalid1, rvalid2, rvalid3;

  ec_sram_256x32 u_256x32 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(en0), .write(we0), .addr(addr0),
                           .wdata(wdata0), .rdata(rdata0), .rvalid(rvalid0));
  ec_sram_256x64 u_256x64 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(en1), .write(we1), .addr(addr1),
                           .wdata(wdata1), .rdata(rdata1), .rvalid(rvalid1));
  ec_sram_256x128 u_256x128 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(en2), .write(we2), .addr(addr2),
                             .wdata(wdata2), .rdata(rdata2), .rvalid(rvalid2));
  ec_sram_32x46 u_32x46 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .enable(en3), .write(we3), .addr(addr3),
                         .wdata(wdata3), .rdata(rdata3), .rvalid(rvalid3));

  int clock_errors [4];
  int macro_edges [4];
  int expected_edges [4];
  int shift_edges [4];
  int read_errors [4];
  int reads [4];

  sram_clock_check #(.NAME("ec_sram_256x32")) u_clock0 (.clk(clk), .macro_clk(u_256x32.macro_clk), .enable(en0),
    .scan_en(scan_en), .errors(clock_errors[0]), .macro_edges(macro_edges[0]), .expected_edges(expected_edges[0]),
    .shift_edges(shift_edges[0]));
  sram_clock_check #(.NAME("ec_sram_256x64")) u_clock1 (.clk(clk), .macro_clk(u_256x64.macro_clk), .enable(en1),
    .scan_en(scan_en), .errors(clock_errors[1]), .macro_edges(macro_edges[1]), .expected_edges(expected_edges[1]),
    .shift_edges(shift_edges[1]));
  sram_clock_check #(.NAME("ec_sram_256x128")) u_clock2 (.clk(clk), .macro_clk(u_256x128.macro_clk), .enable(en2),
    .scan_en(scan_en), .errors(clock_errors[2]), .macro_edges(macro_edges[2]), .expected_edges(expected_edges[2]),
    .shift_edges(shift_edges[2]));
  sram_clock_check #(.NAME("ec_sram_32x46")) u_clock3 (.clk(clk), .macro_clk(u_32x46.macro_clk), .enable(en3),
    .scan_en(scan_en), .errors(clock_errors[3]), .macro_edges(macro_edges[3]), .expected_edges(expected_edges[3]),
    .shift_edges(shift_edges[3]));

  sram_read_check #(.NAME("ec_sram_256x32"), .WIDTH(32), .DEPTH(256)) u_read0 (.clk(clk), .rst_n(rst_n),
    .enable(en0), .write(we0), .addr(addr0), .wdata(wdata0), .rdata(rdata0), .rvalid(rvalid0),
    .errors(read_errors[0]), .reads(reads[0]));
  sram_read_check #(.NAME("ec_sram_256x64"), .WIDTH(64), .DEPTH(256)) u_read1 (.clk(clk), .rst_n(rst_n),
    .enable(en1), .write(we1), .addr(addr1), .wdata(wdata1), .rdata(rdata1), .rvalid(rvalid1),
    .errors(read_errors[1]), .reads(reads[1]));
  sram_read_check #(.NAME("ec_sram_256x128"), .WIDTH(128), .DEPTH(256)) u_read2 (.clk(clk), .rst_n(rst_n),
    .enable(en2), .write(we2), .addr(addr2), .wdata(wdata2), .rdata(rdata2), .rvalid(rvalid2),
    .errors(read_errors[2]), .reads(reads[2]));
  sram_read_check #(.NAME("ec_sram_32x46"), .WIDTH(46), .DEPTH(32)) u_read3 (.clk(clk), .rst_n(rst_n),
    .enable(en3), .write(we3), .addr(addr3), .wdata(wdata3), .rdata(rdata3), .rvalid(rvalid3),
    .errors(read_errors[3]), .reads(reads[3]));

  // Accesses come in bursts with gated stretches between them, on a few addresses so that reads find written words.
  function automatic logic draw_enable(int cycle, int wrapper);
    int phase;
    phase = (cycle + 37 * wrapper) % 64;
    if (phase < 16) begin
      return 1'b0;
    end else if (phase < 40) begin
      return $urandom_range(3, 0) != 0;
    end
    return $urandom_range(7, 0) == 0;
  endfunction

  task automatic drive(int cycle);
    en0 = draw_enable(cycle, 0);
    en1 = draw_enable(cycle, 1);
    en2 = draw_enable(cycle, 2);
    en3 = draw_enable(cycle, 3);
    we0 = $urandom_range(1, 0) == 1;
    we1 = $urandom_range(1, 0) == 1;
    we2 = $urandom_range(1, 0) == 1;
    we3 = $urandom_range(1, 0) == 1;
    addr0 = 8'($urandom_range(15, 0));
    addr1 = 8'($urandom_range(15, 0));
    addr2 = 8'($urandom_range(15, 0));
    addr3 = 5'($urandom_range(31, 0));
    wdata0 = $urandom;
    wdata1 = {$urandom, $urandom};
    wdata2 = {$urandom, $urandom, $urandom, $urandom};
    wdata3 = {14'($urandom), $urandom};
  endtask

  initial begin
    int seed;
    int failed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-12, 0, " ps", 0);
    {en0, en1, en2, en3} = '0;
    {we0, we1, we2, we3} = '0;
    drive(0);
    {en0, en1, en2, en3} = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(HALF_PERIOD / 2.0);
      rst_n = !(cycle < 4 || (cycle >= RESET_AT && cycle < RESET_AT + 3));
      scan_en = cycle >= SHIFT_START && cycle < SHIFT_END;
      drive(cycle);
      // a long gated stretch on every wrapper
      if (cycle >= 1000 && cycle < 1300) begin
        {en0, en1, en2, en3} = '0;
      end
    end
    @(posedge clk);
    #(HALF_PERIOD);

    failed = 0;
    for (int wrapper = 0; wrapper < 4; wrapper++) begin
      $display("sram: wrapper %0d: %0d macro clock edges for %0d enabled cycles, %0d of them in shift, %0d reads checked, %0d clock and %0d read errors",
               wrapper, macro_edges[wrapper], expected_edges[wrapper], shift_edges[wrapper], reads[wrapper],
               clock_errors[wrapper], read_errors[wrapper]);
      if (clock_errors[wrapper] != 0 || read_errors[wrapper] != 0) begin
        failed++;
      end
      if (shift_edges[wrapper] != SHIFT_END - SHIFT_START) begin
        $display("sram: wrapper %0d: %0d macro clock edges in %0d shift cycles", wrapper, shift_edges[wrapper],
                 SHIFT_END - SHIFT_START);
        failed++;
      end
      if (reads[wrapper] < 200 || expected_edges[wrapper] > CYCLES - 500) begin
        $display("sram: wrapper %0d: too few reads or gated cycles to judge", wrapper);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("sram: BENCH FAIL, %0d wrappers failed", failed);
    end else begin
      $display("sram: BENCH PASS");
    end
    $finish;
  end

endmodule
