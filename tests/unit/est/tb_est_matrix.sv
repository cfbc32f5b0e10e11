// Matrix datapath testbench

module tb_est_matrix;

  timeunit 1ns;
  timeprecision 1ps;

  `include "matrix_vectors.svh"

  logic        clk;
  logic        rst_n;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [4:0]  cmd_size;
  logic [31:0] energy;
  logic [31:0] schur_floor;
  logic [31:0] init_p;
  logic [15:0] slot_valid;
  logic [31:0] slot_ref;
  logic [3:0]  ref_active;
  logic        busy;
  logic        done;
  logic        accepted;
  logic [48:0] scalar;
  logic        vec_write;
  logic [3:0]  vec_index;
  logic [35:0] vec_data;
  logic [3:0]  acc_index;
  logic [63:0] acc_value;

  logic        engine_enable;
  logic        engine_write;
  logic [7:0]  engine_addr;
  logic [63:0] engine_wdata;
  logic        bench_enable;
  logic        bench_write;
  logic [7:0]  bench_addr;
  logic [63:0] bench_wdata;
  logic [63:0] mem_rdata;
  logic        va_enable;
  logic        va_write;
  logic [7:0]  va_addr;
  logic [35:0] va_wdata;
  logic [63:0] va_rdata;
  logic        vb_enable;
  logic        vb_write;
  logic [7:0]  vb_addr;
  logic [35:0] vb_wdata;
  logic [63:0] vb_rdata;

  int          errors;
  int          cycles;

  ec_est_matrix dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_size    (cmd_size),
    .energy      (energy),
    .schur_floor (schur_floor),
    .lambda      (LAMBDA),
    .init_p      (init_p),
    .slot_valid  (slot_valid),
    .slot_ref    (slot_ref),
    .ref_active  (ref_active),
    .residual    (RESIDUAL),
    .busy        (busy),
    .done        (done),
    .accepted    (accepted),
    .scalar      (scalar),
    .vec_write   (vec_write),
    .vec_index   (vec_index),
    .vec_data    (vec_data),
    .acc_index   (acc_index),
    .acc_value   (acc_value),
    .mem_enable  (engine_enable),
    .mem_write   (engine_write),
    .mem_addr    (engine_addr),
    .mem_wdata   (engine_wdata),
    .mem_rdata   (mem_rdata),
    .va_enable   (va_enable),
    .va_write    (va_write),
    .va_addr     (va_addr),
    .va_wdata    (va_wdata),
    .va_rdata    (va_rdata[35:0]),
    .vb_enable   (vb_enable),
    .vb_write    (vb_write),
    .vb_addr     (vb_addr),
    .vb_wdata    (vb_wdata),
    .vb_rdata    (vb_rdata[35:0])
  );

  ec_sram_256x64 u_gram (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (busy ? engine_enable : bench_enable),
    .write  (busy ? engine_write : bench_write),
    .addr   (busy ? engine_addr : bench_addr),
    .wdata  (busy ? engine_wdata : bench_wdata),
    .rdata  (mem_rdata),
    .rvalid ()
  );

  // scratch macros for the two vectors
  ec_sram_256x64 u_scratch_a (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (va_enable),
    .write  (va_write),
    .addr   (va_addr),
    .wdata  ({28'd0, va_wdata}),
    .rdata  (va_rdata),
    .rvalid ()
  );

  ec_sram_256x64 u_scratch_b (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (vb_enable),
    .write  (vb_write),
    .addr   (vb_addr),
    .wdata  ({28'd0, vb_wdata}),
    .rdata  (vb_rdata),
    .rvalid ()
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // stop a hung run
  initial begin
    #200000;
    $error("watchdog expired");
    $finish;
  end

  task automatic write_word(input logic [7:0] addr, input logic [63:0] data);
    @(negedge clk);
    bench_enable = 1'b1;
    bench_write = 1'b1;
    bench_addr = addr;
    bench_wdata = data;
    @(negedge clk);
    bench_enable = 1'b0;
    bench_write = 1'b0;
  endtask

  task automatic read_word(input logic [7:0] addr, output logic [63:0] data);
    @(negedge clk);
    bench_enable = 1'b1;
    bench_write = 1'b0;
    bench_addr = addr;
    @(negedge clk);
    bench_enable = 1'b0;
    data = mem_rdata;
  endtask

  task automatic run(input logic [1:0] op, input logic [4:0] size);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_size = size;
    @(negedge clk);
    cmd_valid = 1'b0;
    cycles = 0;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic check_triangle(input string what, input logic [63:0] expected [6]);
    logic [63:0] data;
    for (int addr = 0; addr < 6; addr++) begin
      read_word(8'(addr), data);
      check($sformatf("%s word %0d", what, addr), data, expected[addr]);
    end
  endtask

  initial begin
    logic [63:0] gram_words [4];

    errors = 0;
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_size = '0;
    energy = '0;
    schur_floor = '0;
    init_p = '0;
    slot_valid = '0;
    slot_ref = '0;
    ref_active = '0;
    vec_write = 1'b0;
    vec_index = '0;
    vec_data = '0;
    acc_index = '0;
    bench_enable = 1'b0;
    bench_write = 1'b0;
    bench_addr = '0;
    bench_wdata = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // clear the matrix
    $display("clearing the matrix");
    run(2'd2, 5'd0);
    for (int tap = 0; tap < 3; tap++) begin
      write_word(8'(136 + tap), Z_WORD[tap]);
    end

    // border three atoms and refuse a fourth
    for (int size = 0; size < 4; size++) begin
      case (size)
        0: gram_words = GRAM_0;
        1: gram_words = GRAM_1;
        2: gram_words = GRAM_2;
        default: gram_words = GRAM_3;
      endcase
      for (int old = 0; old < size; old++) begin
        write_word(8'(152 + old), gram_words[old]);
      end
      energy = (size < 3) ? ENERGY[size] : ENERGY_3;
      schur_floor = SCHUR_FLOOR[size];
      run(2'd0, 5'(size));
      $display("bordering step %0d took %0d cycles, schur %0d, accepted %0b", size, cycles, scalar, accepted);
      check($sformatf("schur %0d", size), 64'(scalar), 64'(SCHUR[size]));
      check($sformatf("accepted %0d", size), 64'(accepted), 64'(ACCEPTED[size]));
      if (ACCEPTED[size]) begin
        for (int tap = 0; tap <= size; tap++) begin
          acc_index = 4'(tap);
          @(negedge clk);
          check($sformatf("tap %0d after step %0d", tap, size), acc_value, TAPS[4 * size + tap]);
        end
      end
    end
    check_triangle("bordered", TRIANGLE_BORDER);

    // one RLS update
    $display("running one RLS update");
    for (int slot = 0; slot < 3; slot++) begin
      @(negedge clk);
      vec_write = 1'b1;
      vec_index = 4'(slot);
      vec_data = PHI[slot];
    end
    @(negedge clk);
    vec_write = 1'b0;
    slot_valid = 16'h0007;
    slot_ref = SLOT_REF;
    ref_active = REF_ACTIVE;
    run(2'd1, 5'd3);
    $display("RLS update took %0d cycles, gamma %0d", cycles, scalar);
    check("gamma", 64'(scalar), 64'(GAMMA));
    for (int slot = 0; slot < 3; slot++) begin
      acc_index = 4'(slot);
      @(negedge clk);
      check($sformatf("tap step %0d", slot), acc_value, TAP_STEP[slot]);
    end
    check_triangle("updated", TRIANGLE_RLS);

    // load an identity
    $display("loading INIT_P on slots 0 and 2");
    init_p = INIT_P;
    slot_valid = 16'h0005;
    run(2'd2, 5'd0);
    check_triangle("identity", TRIANGLE_INIT);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
