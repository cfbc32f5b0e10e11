// Configuration interface testbench

`timescale 1ps / 1ps

module ec_top_config_tb;

  localparam int CORE_HALF = 509;
  localparam int CFG_HALF = 2000;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_BAD = 2'b01;
  localparam logic [1:0] STATUS_ABORTED = 2'b10;
  localparam int SILENT_BLOCK = 4;

  logic         clk_core = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b0;
  logic         core_rst_core_n;
  logic         cfg_rst_core_n;
  logic         cfg_rst_cfg_n;
  logic         core_rst_cfg_n;
  logic [5:0]   reg_valid;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [5:0]   reg_ack = '0;
  logic [191:0] reg_rdata = '0;

  logic [31:0]  responses [$];
  int           strobes [6];
  int           writes [6];
  int           errors = 0;
  logic [15:0]  ready_pattern = 16'hACE1;
  int           accepted = 0;
  int           slow_delay = 0;
  logic         hold_output = 1'b0;

  always #CORE_HALF clk_core = ~clk_core;
  always #CFG_HALF cfg_clk = ~cfg_clk;

  ec_top_resets u_resets (
    .clk_core        (clk_core),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_rst_core_n (core_rst_core_n),
    .cfg_rst_core_n  (cfg_rst_core_n),
    .cfg_rst_cfg_n   (cfg_rst_cfg_n),
    .core_rst_cfg_n  (core_rst_cfg_n)
  );

  ec_top_config dut (
    .clk_core        (clk_core),
    .cfg_clk         (cfg_clk),
    .core_rst_core_n (core_rst_core_n),
    .cfg_rst_core_n  (cfg_rst_core_n),
    .cfg_rst_cfg_n   (cfg_rst_cfg_n),
    .core_rst_cfg_n  (core_rst_cfg_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // answer the register bus
  logic [31:0] memory [6][256];
  int          countdown [6];
  logic [7:0]  pending_addr [6];
  logic        pending_write [6];

  function automatic int ack_delay(int block);
    case (block)
      0: return 1;
      1: return 2;
      2: return 8;
      3: return 5;
      5: return 3;
      default: return slow_delay;
    endcase
  endfunction

  initial begin
    for (int b = 0; b < 6; b++) begin
      for (int a = 0; a < 256; a++) begin
        memory[b][a] = {8'(b), 8'(a), 16'h5A5A};
      end
    end
  end

  always @(posedge clk_core) begin
    reg_ack <= '0;
    for (int b = 0; b < 6; b++) begin
      if (!core_rst_core_n) begin
        countdown[b] = 0;
      end else if (reg_valid[b]) begin
        strobes[b]++;
        pending_addr[b] = reg_addr;
        pending_write[b] = reg_write;
        if (reg_write) begin
          writes[b]++;
          memory[b][reg_addr] = reg_wdata;
        end
        countdown[b] = ack_delay(b);
      end else if (countdown[b] > 0) begin
        countdown[b]--;
      end
      if (core_rst_core_n && countdown[b] == 1) begin
        reg_ack[b] <= 1'b1;
        reg_rdata[32*b +: 32] <= pending_write[b] ? '0 : memory[b][pending_addr[b]];
      end
    end
  end

  // check the bus protocol
  always @(posedge clk_core) begin
    if (!core_rst_core_n && reg_valid != '0) begin
      $error("register bus strobe while the core domain is in reset");
      errors++;
    end
    if ($countones(reg_valid) > 1) begin
      $error("two register bus strobes at once: %b", reg_valid);
      errors++;
    end
  end

  // collect responses under back-pressure
  always @(posedge cfg_clk) begin
    if (cfg_out_valid && cfg_out_ready) begin
      responses.push_back(cfg_out_data);
    end
    ready_pattern <= {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
    cfg_out_ready <= ~hold_output & (ready_pattern[0] | ready_pattern[3]);
  end

  // check the ports during reset
  always @(posedge cfg_clk) begin
    if ((!cfg_rst_n || !core_rst_n) && cfg_in_ready) begin
      $error("cfg_in_ready high while a reset is asserted");
      errors++;
    end
    if (!cfg_rst_n && cfg_out_valid) begin
      $error("cfg_out_valid high while cfg_rst_n is asserted");
      errors++;
    end
  end

  // count accepted words like a register would
  always @(posedge cfg_clk) begin
    if (cfg_in_valid && cfg_in_ready) begin
      accepted++;
    end
  end

  // Drive inputs one picosecond after an edge, so no process sees them change at the edge itself.
  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic send_word(input logic [31:0] word);
    int target = accepted + 1;
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    while (accepted < target) begin
      cfg_cycles(1);
    end
    cfg_in_valid = 1'b0;
  endtask

  task automatic send_request(input logic [1:0] op, input logic [11:0] addr, input logic [31:0] wdata);
    send_word({op, 18'd0, addr});
    if (op == OP_WRITE) begin
      send_word(wdata);
    end
  endtask

  task automatic expect_word(input string what, input logic [31:0] expected);
    int waited = 0;
    while (responses.size() == 0 && waited < 2000) begin
      cfg_cycles(1);
      waited++;
    end
    if (responses.size() == 0) begin
      $error("%s: no response word", what);
      errors++;
    end else begin
      logic [31:0] word = responses.pop_front();
      if (word !== expected) begin
        $error("%s: got %h, expected %h", what, word, expected);
        errors++;
      end
    end
  endtask

  task automatic expect_quiet(input string what, input int cycles);
    cfg_cycles(cycles);
    if (responses.size() != 0) begin
      $error("%s: unexpected response word %h", what, responses[0]);
      errors++;
      responses.delete();
    end
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] wdata);
    send_request(OP_WRITE, addr, wdata);
    expect_word($sformatf("write %h", addr), {STATUS_OK, 18'd0, addr});
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    send_request(OP_READ, addr, '0);
    expect_word($sformatf("read %h header", addr), {STATUS_OK, 18'd0, addr});
    expect_word($sformatf("read %h data", addr), expected);
  endtask

  task automatic wait_core_strobe(input int block);
    int previous = strobes[block];
    while (strobes[block] == previous) begin
      core_cycles(1);
    end
  endtask

  initial begin
    int strobes_before;
    int writes_before;

    // access in the first cycle after both resets end
    $display("config: reset both domains");
    cfg_cycles(4);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    read_check(12'h105, 32'h0105_5A5A);

    $display("config: write and read back in every block");
    for (int b = 0; b < 6; b++) begin
      if (b != SILENT_BLOCK) begin
        write_check({4'(b), 8'h10}, 32'hC0DE_0000 + 32'(b));
        read_check({4'(b), 8'h10}, 32'hC0DE_0000 + 32'(b));
      end
    end

    $display("config: bad address and bad op");
    strobes_before = strobes[0] + strobes[1] + strobes[2] + strobes[3] + strobes[4] + strobes[5];
    send_request(OP_WRITE, 12'h710, 32'h1111_1111);
    expect_word("write to block 7", {STATUS_BAD, 18'd0, 12'h710});
    send_request(OP_READ, 12'hF00, '0);
    expect_word("read of block 15", {STATUS_BAD, 18'd0, 12'hF00});
    send_request(2'b00, 12'h101, '0);
    expect_word("op 00", {STATUS_BAD, 18'd0, 12'h101});
    send_request(2'b11, 12'h102, '0);
    expect_word("op 11", {STATUS_BAD, 18'd0, 12'h102});
    if (strobes[0] + strobes[1] + strobes[2] + strobes[3] + strobes[4] + strobes[5] != strobes_before) begin
      $error("a bad request reached the register bus");
      errors++;
    end

    $display("config: timeout of a silent block");
    send_request(OP_READ, 12'h420, '0);
    expect_word("silent block", {STATUS_BAD, 18'd0, 12'h420});

    $display("config: acknowledge 64 and 65 cycles after the strobe");
    slow_delay = 64;
    read_check(12'h421, 32'h0421_5A5A);
    slow_delay = 65;
    send_request(OP_READ, 12'h422, '0);
    expect_word("acknowledge after 65 cycles", {STATUS_BAD, 18'd0, 12'h422});
    expect_quiet("after a late acknowledge", 30);
    slow_delay = 0;

    $display("config: requests back to back");
    fork
      begin
        send_request(OP_READ, 12'h310, '0);
        send_request(OP_WRITE, 12'h311, 32'h3333_0311);
        send_request(OP_READ, 12'h311, '0);
      end
    join
    expect_word("first of three header", {STATUS_OK, 18'd0, 12'h310});
    expect_word("first of three data", 32'hC0DE_0003);
    expect_word("second of three", {STATUS_OK, 18'd0, 12'h311});
    expect_word("third of three header", {STATUS_OK, 18'd0, 12'h311});
    expect_word("third of three data", 32'h3333_0311);

    $display("config: core reset with a read pending on the bus");
    fork
      send_request(OP_READ, 12'h433, '0);
      wait_core_strobe(SILENT_BLOCK);
    join
    strobes_before = strobes[SILENT_BLOCK];
    core_cycles(5);
    core_rst_n = 1'b0;
    core_cycles(20);
    core_rst_n = 1'b1;
    send_request(OP_READ, 12'h110, '0);
    expect_word("aborted read", {STATUS_ABORTED, 18'd0, 12'h433});
    expect_word("read after core reset header", {STATUS_OK, 18'd0, 12'h110});
    expect_word("read after core reset data", 32'hC0DE_0001);
    expect_quiet("after the aborted read", 50);
    if (strobes[SILENT_BLOCK] != strobes_before) begin
      $error("the aborted read was replayed");
      errors++;
    end

    $display("config: core reset with a write in the crossing");
    writes_before = writes[1];
    send_request(OP_WRITE, 12'h111, 32'hDEAD_BEEF);
    core_rst_n = 1'b0;
    expect_word("aborted write", {STATUS_ABORTED, 18'd0, 12'h111});
    cfg_cycles(3);
    core_rst_n = 1'b1;
    read_check(12'h111, 32'h0111_5A5A);
    if (writes[1] != writes_before) begin
      $error("the aborted write reached the bus");
      errors++;
    end

    $display("config: cfg reset in mid-packet");
    writes_before = writes[2];
    send_word({OP_WRITE, 18'd0, 12'h222});
    cfg_cycles(2);
    cfg_rst_n = 1'b0;
    cfg_cycles(3);
    cfg_rst_n = 1'b1;
    read_check(12'h222, 32'h0222_5A5A);
    if (writes[2] != writes_before) begin
      $error("the cut packet reached the bus");
      errors++;
    end

    $display("config: cfg reset with a read pending on the bus");
    fork
      send_request(OP_READ, 12'h444, '0);
      wait_core_strobe(SILENT_BLOCK);
    join
    cfg_rst_n = 1'b0;
    cfg_cycles(2);
    cfg_rst_n = 1'b1;
    read_check(12'h510, 32'hC0DE_0005);
    expect_quiet("after a cfg reset", 40);

    $display("config: cfg reset while a response waits");
    hold_output = 1'b1;
    send_request(OP_READ, 12'h512, '0);
    while (!cfg_out_valid) begin
      cfg_cycles(1);
    end
    cfg_cycles(2);
    cfg_rst_n = 1'b0;
    cfg_cycles(2);
    hold_output = 1'b0;
    cfg_rst_n = 1'b1;
    read_check(12'h513, 32'h0513_5A5A);
    expect_quiet("after the dropped response", 20);

    $display("config: short core reset pulse with a read pending on the bus");
    fork
      send_request(OP_READ, 12'h455, '0);
      wait_core_strobe(SILENT_BLOCK);
    join
    strobes_before = strobes[SILENT_BLOCK];
    cfg_cycles(1);
    core_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    expect_word("read cut by a short core reset", {STATUS_ABORTED, 18'd0, 12'h455});
    expect_quiet("after the short core reset", 50);
    if (strobes[SILENT_BLOCK] != strobes_before) begin
      $error("the read cut by a short core reset was replayed");
      errors++;
    end

    $display("config: core reset while idle");
    core_rst_n = 1'b0;
    core_cycles(2);
    core_rst_n = 1'b1;
    write_check(12'h0F0, 32'h0000_00F0);
    expect_quiet("after an idle core reset", 20);

    if (errors == 0) begin
      $display("config: all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("config: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
