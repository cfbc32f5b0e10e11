// Four-state reset check of griffin_ec

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF = 1.01725 / 2.0;
  localparam real CFG_HALF = 2.0;
  localparam logic [31:0] TOP_ID = 32'h4745_4331;
  localparam int RESPONSE_TIMEOUT = 100;

  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  logic cfg_out_ready = 1'b1;
  wire [127:0] fe_res_data;
  wire fe_res_valid;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  wire [23:0] scan_out;

  griffin_ec dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .fe_ref_data(128'b0),
    .fe_ref_valid(1'b0),
    .fe_rx_data(128'b0),
    .fe_rx_valid(1'b0),
    .fe_res_data(fe_res_data),
    .fe_res_valid(fe_res_valid),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(1'b0),
    .scan_in(24'b0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // Note when each reset has been held for four cycles of its own clock.
  bit core_reset_acted = 1'b0;
  bit cfg_reset_acted = 1'b0;
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;

  always @(posedge clk_core) begin
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles >= 4) begin
      core_reset_acted <= 1'b1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_cycles <= cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    if (cfg_reset_cycles >= 4) begin
      cfg_reset_acted <= 1'b1;
    end
  end

  // sample the control outputs on both edges of their clocks
  int res_valid_samples = 0;
  int res_valid_unknown = 0;
  int config_samples = 0;
  int in_ready_unknown = 0;
  int out_valid_unknown = 0;

  always @(clk_core) begin
    if (core_reset_acted) begin
      res_valid_samples++;
      if ($isunknown(fe_res_valid)) begin
        if (res_valid_unknown == 0) begin
          $display("xcheck: fe_res_valid is %b at %0t ps", fe_res_valid, $time);
        end
        res_valid_unknown++;
      end
    end
  end

  always @(cfg_clk) begin
    if (core_reset_acted && cfg_reset_acted) begin
      config_samples++;
      if ($isunknown(cfg_in_ready)) begin
        if (in_ready_unknown == 0) begin
          $display("xcheck: cfg_in_ready is %b at %0t ps", cfg_in_ready, $time);
        end
        in_ready_unknown++;
      end
      if ($isunknown(cfg_out_valid)) begin
        if (out_valid_unknown == 0) begin
          $display("xcheck: cfg_out_valid is %b at %0t ps", cfg_out_valid, $time);
        end
        out_valid_unknown++;
      end
    end
  end

  // Drive inputs a quarter period after the edge, away from the design's own processes.
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #(CORE_HALF / 2.0);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
    #(CFG_HALF / 2.0);
  endtask

  // Send one word and wait until the port takes it.
  task automatic put(input logic [31:0] word, output bit taken);
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    taken = 1'b0;
    for (int waited = 0; waited < RESPONSE_TIMEOUT && !taken; waited++) begin
      @(posedge cfg_clk);
      taken = cfg_in_ready === 1'b1;
    end
    #(CFG_HALF / 2.0);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
  endtask

  // Wait for one response word.
  task automatic get(output logic [31:0] word, output bit received);
    received = 1'b0;
    word = 'x;
    for (int waited = 0; waited < RESPONSE_TIMEOUT && !received; waited++) begin
      @(posedge cfg_clk);
      if (cfg_out_valid === 1'b1) begin
        word = cfg_out_data;
        received = 1'b1;
      end
    end
    #(CFG_HALF / 2.0);
  endtask

  initial begin
    int passed;
    int failed;
    bit taken;
    bit received;
    logic [31:0] header;
    logic [31:0] data;
    string read_result;

    // reset both domains, then idle
    $display("xcheck: both resets asserted");
    cfg_cycles(6);
    core_rst_n = 1'b1;
    core_cycles(3);
    cfg_rst_n = 1'b1;
    $display("xcheck: both resets released, inputs idle");
    core_cycles(400);

    // reset the core domain alone
    $display("xcheck: core reset alone");
    core_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(200);

    // reset the configuration domain alone
    $display("xcheck: configuration reset alone");
    cfg_rst_n = 1'b0;
    cfg_cycles(8);
    cfg_rst_n = 1'b1;
    cfg_cycles(40);

    // read the top's ID register
    $display("xcheck: reading the ID register");
    put({2'b10, 18'b0, 12'h000}, taken);
    header = 'x;
    data = 'x;
    received = 1'b0;
    if (taken) begin
      get(header, received);
      if (received) begin
        get(data, received);
      end
    end
    cfg_cycles(20);
    if (!taken) begin
      read_result = "the request header was not taken";
    end else if (!received) begin
      read_result = "no response";
    end else if (header !== {2'b00, 18'b0, 12'h000} || data !== TOP_ID) begin
      read_result = $sformatf("header %h data %h, expected %h %h", header, data, {2'b00, 18'b0, 12'h000}, TOP_ID);
    end else begin
      read_result = "";
    end

    // report one line a check
    passed = 0;
    failed = 0;
    if (res_valid_samples > 0 && res_valid_unknown == 0) begin
      passed++;
      $display("xcheck: fe_res_valid passed, known in %0d samples", res_valid_samples);
    end else begin
      failed++;
      $display("xcheck: fe_res_valid FAILED, unknown in %0d of %0d samples", res_valid_unknown, res_valid_samples);
    end
    if (config_samples > 0 && in_ready_unknown == 0) begin
      passed++;
      $display("xcheck: cfg_in_ready passed, known in %0d samples", config_samples);
    end else begin
      failed++;
      $display("xcheck: cfg_in_ready FAILED, unknown in %0d of %0d samples", in_ready_unknown, config_samples);
    end
    if (config_samples > 0 && out_valid_unknown == 0) begin
      passed++;
      $display("xcheck: cfg_out_valid passed, known in %0d samples", config_samples);
    end else begin
      failed++;
      $display("xcheck: cfg_out_valid FAILED, unknown in %0d of %0d samples", out_valid_unknown, config_samples);
    end
    if (read_result == "") begin
      passed++;
      $display("xcheck: configuration read passed, ID %h", data);
    end else begin
      failed++;
      $display("xcheck: configuration read FAILED, %s", read_result);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xcheck: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
