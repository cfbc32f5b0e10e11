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
  logic        saturated;
  logic        vec_write;
  logic [3:0]  vec_index;
  logic [35:0] vec_data;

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
  logic        vd_enable;
  logic        vd_write;
  logic [7:0]  vd_addr;
  logic [63:0] vd_wdata;
  logic [63:0] vd_rdata;
  logic [63:0] result;

  logic [31:0] residual_word;
  logic [15:0] lambda_reg = LAMBDA;
  int          errors;
  int          factor_errors;
  int          cycles;
  int          total;

  ec_est_matrix dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_size    (cmd_size),
    .schur_floor (schur_floor),
    .lambda      (lambda_reg),
    .init_p      (init_p),
    .slot_valid  (slot_valid),
    .slot_ref    (slot_ref),
    .ref_active  (ref_active),
    .residual    (residual_word),
    .busy        (busy),
    .done        (done),
    .accepted    (accepted),
    .scalar      (scalar),
    .saturated   (saturated),
    .vec_write   (vec_write),
    .vec_index   (vec_index),
    .vec_data    (vec_data),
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
    .vb_rdata    (vb_rdata[35:0]),
    .vd_enable   (vd_enable),
    .vd_write    (vd_write),
    .vd_addr     (vd_addr),
    .vd_wdata    (vd_wdata),
    .vd_rdata    (vd_rdata)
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

  // scratch macros for the two vectors and the accumulators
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

  ec_sram_256x64 u_scratch_d (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (vd_enable),
    .write  (vd_write),
    .addr   (vd_addr),
    .wdata  (vd_wdata),
    .rdata  (vd_rdata),
    .rvalid ()
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // stop a hung run
  initial begin
    #2000000;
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

  // run one RLS update of four slots on a matrix written word by word
  task automatic written_update(input string what, input logic [63:0] triangle [10], input logic [35:0] phi [4],
                                input logic [31:0] refs, input logic [31:0] residual, input logic [48:0] gamma,
                                input logic expect_saturated, input logic [63:0] steps [4], input logic [63:0] updated [10]);
    logic [63:0] data;
    $display("running an RLS update on the %s matrix", what);
    for (int addr = 0; addr < 10; addr++) begin
      write_word(8'(addr), triangle[addr]);
    end
    for (int slot = 0; slot < 4; slot++) begin
      @(negedge clk);
      vec_write = 1'b1;
      vec_index = 4'(slot);
      vec_data = phi[slot];
    end
    @(negedge clk);
    vec_write = 1'b0;
    slot_valid = 16'h000f;
    slot_ref = refs;
    ref_active = 4'hf;
    residual_word = residual;
    run(2'd1, 5'd4);
    $display("%s update took %0d cycles, gamma %0d, saturated %0b", what, cycles, scalar, saturated);
    check($sformatf("%s gamma", what), 64'(scalar), 64'(gamma));
    check($sformatf("%s saturated", what), 64'(saturated), 64'(expect_saturated));
    for (int slot = 0; slot < 4; slot++) begin
      read_word(8'(216 + slot), data);
      check($sformatf("%s tap step %0d", what, slot), data, steps[slot]);
    end
    for (int addr = 0; addr < 10; addr++) begin
      read_word(8'(addr), data);
      check($sformatf("%s word %0d", what, addr), data, updated[addr]);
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
    residual_word = RESIDUAL;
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
      write_word(8'd232, {32'd0, energy});
      schur_floor = SCHUR_FLOOR[size];
      run(2'd0, 5'(size));
      $display("bordering step %0d took %0d cycles, schur %0d, accepted %0b", size, cycles, scalar, accepted);
      check($sformatf("schur %0d", size), 64'(scalar), 64'(SCHUR[size]));
      check($sformatf("accepted %0d", size), 64'(accepted), 64'(ACCEPTED[size]));
      if (ACCEPTED[size]) begin
        for (int tap = 0; tap <= size; tap++) begin
          read_word(8'(216 + tap), result);
          check($sformatf("tap %0d after step %0d", tap, size), result, TAPS[4 * size + tap]);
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
    check("saturated", 64'(saturated), 64'd0);
    for (int slot = 0; slot < 3; slot++) begin
      read_word(8'(216 + slot), result);
      check($sformatf("tap step %0d", slot), result, TAP_STEP[slot]);
    end
    check_triangle("updated", TRIANGLE_RLS);

    // load an identity
    $display("loading INIT_P on slots 0 and 2");
    init_p = INIT_P;
    slot_valid = 16'h0005;
    run(2'd2, 5'd0);
    check_triangle("identity", TRIANGLE_INIT);

    // border sixteen atoms, which fill the triangle and every accumulator row
    $display("bordering sixteen atoms");
    slot_valid = '0;
    run(2'd2, 5'd0);
    for (int tap = 0; tap < 16; tap++) begin
      write_word(8'(136 + tap), BIG_Z[tap]);
    end
    schur_floor = 32'd1;
    total = 0;
    for (int size = 0; size < 16; size++) begin
      for (int old = 0; old < size; old++) begin
        write_word(8'(152 + old), BIG_GRAM[16 * size + old]);
      end
      write_word(8'd232, {32'd0, BIG_ENERGY[size]});
      run(2'd0, 5'(size));
      total = total + cycles;
      check($sformatf("sixteen-atom schur %0d", size), 64'(scalar), 64'(BIG_SCHUR[size]));
      check($sformatf("sixteen-atom accepted %0d", size), 64'(accepted), 64'd1);
    end
    $display("bordering sixteen atoms took %0d cycles, the last one %0d", total, cycles);
    for (int tap = 0; tap < 16; tap++) begin
      read_word(8'(216 + tap), result);
      check($sformatf("sixteen-atom tap %0d", tap), result, BIG_TAPS[tap]);
    end
    for (int addr = 0; addr < 136; addr++) begin
      read_word(8'(addr), result);
      check($sformatf("sixteen-atom word %0d", addr), result, BIG_TRIANGLE[addr]);
    end

    // one RLS update over all sixteen slots
    $display("running an RLS update over sixteen slots");
    for (int slot = 0; slot < 16; slot++) begin
      @(negedge clk);
      vec_write = 1'b1;
      vec_index = 4'(slot);
      vec_data = BIG_PHI[slot];
    end
    @(negedge clk);
    vec_write = 1'b0;
    slot_valid = 16'hffff;
    slot_ref = BIG_SLOT_REF;
    ref_active = BIG_REF_ACTIVE;
    residual_word = BIG_RESIDUAL;
    run(2'd1, 5'd16);
    $display("sixteen-slot RLS update took %0d cycles, gamma %0d", cycles, scalar);
    check("sixteen-slot gamma", 64'(scalar), 64'(BIG_GAMMA));
    check("sixteen-slot saturated", 64'(saturated), 64'd0);
    for (int slot = 0; slot < 16; slot++) begin
      read_word(8'(216 + slot), result);
      check($sformatf("sixteen-slot tap step %0d", slot), result, BIG_STEP[slot]);
    end
    for (int addr = 0; addr < 136; addr++) begin
      read_word(8'(addr), result);
      check($sformatf("sixteen-slot word %0d", addr), result, BIG_TRIANGLE_RLS[addr]);
    end

    // slots 0 and 2 at or above the ceiling keep their scale, and an indefinite matrix saturates
    written_update("ceiling", CEIL_TRIANGLE, CEIL_PHI, CEIL_SLOT_REF, CEIL_RESIDUAL, CEIL_GAMMA, CEIL_SATURATED, CEIL_STEP, CEIL_TRIANGLE_RLS);
    written_update("indefinite", SAT_TRIANGLE, SAT_PHI, SAT_SLOT_REF, SAT_RESIDUAL, SAT_GAMMA, SAT_SATURATED, SAT_STEP, SAT_TRIANGLE_RLS);

    // the ceiling matrix across LAMBDA, where entries take lambda^-1, lambda^-1/2 and 1
    for (int point = 0; point < $size(SWEEP_LAMBDA); point++) begin
      logic [63:0] sweep_steps [4];
      logic [63:0] sweep_triangle [10];
      for (int slot = 0; slot < 4; slot++) begin
        sweep_steps[slot] = SWEEP_STEP[4 * point + slot];
      end
      for (int addr = 0; addr < 10; addr++) begin
        sweep_triangle[addr] = SWEEP_TRIANGLE_RLS[10 * point + addr];
      end
      lambda_reg = SWEEP_LAMBDA[point];
      written_update($sformatf("ceiling at LAMBDA %04h", SWEEP_LAMBDA[point]), CEIL_TRIANGLE, CEIL_PHI, CEIL_SLOT_REF,
                     CEIL_RESIDUAL, SWEEP_GAMMA[point], SWEEP_SATURATED[point], sweep_steps, sweep_triangle);
    end

    // Every LAMBDA: lambda^-1/2 is the first-order series, held at 92,681, and lambda^-1 is its square rounded
    // up, so that the scale of an entry is never below the product of its row's and its column's factors.
    factor_errors = 0;
    for (int value = 0; value < 65536; value++) begin
      longint half;
      longint full;
      longint excess;
      lambda_reg = 16'(value);
      run(2'd3, 5'd1);
      repeat (4) @(posedge clk);
      half = longint'(dut.factor_half);
      full = longint'(dut.factor_full);
      excess = (65537 - value) / 2;
      excess = excess > 27145 ? 27145 : excess;
      if (half != 65536 + excess || full * 65536 < half * half || full * 65536 - half * half >= 65536 || full >= 131072) begin
        factor_errors++;
        if (factor_errors <= 5) begin
          $display("FAIL LAMBDA %04h gives factors %0d and %0d", value, half, full);
        end
      end
    end
    $display("factors checked at 65,536 LAMBDA values, %0d wrong", factor_errors);
    errors += factor_errors;
    lambda_reg = LAMBDA;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
