// Configuration port host

`timescale 1ns / 1ps

module ec_cfg_host
  import ec_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  output logic [31:0] cfg_in_data,
  output logic        cfg_in_valid,
  input  logic        cfg_in_ready,
  input  logic [31:0] cfg_out_data,
  input  logic        cfg_out_valid,
  output logic        cfg_out_ready
);

  localparam int WORD_TIMEOUT = 4000;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int RESPONSE_LIMIT = 40;

  // percentage of cycles with cfg_out_ready low
  int unsigned stall_percent = 0;
  logic [31:0] responses [$];
  bit trace = 0;
  longint cfg_cycle = 0;
  longint last_word_cycle = 0;
  bit core_reset_seen = 0;

  // Count cycles and note core resets for the response time rule.
  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (core_rst_n !== 1'b1) begin
      core_reset_seen = 1;
    end
  end

  initial begin
    trace = $test$plusargs("trace");
    cfg_in_data = '0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
  end

  // Collect response words only outside a configuration reset, because before the reset has acted the port's
  // state is whatever power-up gave it.
  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b1 && cfg_out_valid === 1'b1 && cfg_out_ready) begin
      responses.push_back(cfg_out_data);
      if (trace) begin
        $display("cfg: response word %08h", cfg_out_data);
      end
    end
  end

  // drive backpressure
  always @(posedge cfg_clk) begin
    if (stall_percent == 0) begin
      cfg_out_ready <= 1'b1;
    end else begin
      cfg_out_ready <= ($urandom_range(99) >= stall_percent);
    end
  end

  // check that a stalled response word holds
  logic [31:0] held_data;
  logic held;
  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b1 && held && !(cfg_out_valid === 1'b1 && cfg_out_data === held_data)) begin
      fail($sformatf("cfg_out word %08h changed or dropped while cfg_out_ready was low", held_data));
    end
    held <= cfg_rst_n === 1'b1 && cfg_out_valid === 1'b1 && !cfg_out_ready;
    held_data <= cfg_out_data;
  end

  // Send one word; returns 0 when the port did not take it in time. Inputs change a quarter period after the
  // edge, because the simulator may run a resumed task before the design's processes of the same edge.
  task automatic put(input logic [31:0] word, output bit taken);
    int waited;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    taken = 0;
    waited = 0;
    while (!taken && waited < WORD_TIMEOUT) begin
      @(posedge cfg_clk);
      taken = cfg_in_ready === 1'b1;
      waited++;
    end
    #(DRIVE_DELAY);
    cfg_in_valid = 1'b0;
  endtask

  // Wait for one response word; returns 0 on a time-out.
  task automatic get(output logic [31:0] word, output bit received, input int timeout = WORD_TIMEOUT);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < timeout) begin
      @(posedge cfg_clk);
      waited++;
    end
    received = responses.size() != 0;
    word = received ? responses.pop_front() : 'x;
  endtask

  // Send a request header and, for a write, its data word.
  task automatic send_request(input logic [1:0] operation, input logic [11:0] address, input logic [31:0] data,
                              output bit taken);
    put({operation, 18'd0, address}, taken);
    if (taken && operation == PKT_WRITE) begin
      put(data, taken);
    end
    last_word_cycle = cfg_cycle;
    core_reset_seen = 0;
    if (!taken) begin
      fail($sformatf("configuration port did not take the request to %03h", address));
    end
  endtask

  // Receive a response header and, for a good read, its data word.
  task automatic receive_response(input logic [1:0] operation, input logic [11:0] address, output logic [1:0] status,
                                  output logic [31:0] data);
    logic [31:0] header;
    bit received;
    data = 'x;
    get(header, received);
    if (!received) begin
      fail($sformatf("no response to the request to %03h", address));
      status = 2'bxx;
      return;
    end
    status = header[31:30];
    if (stall_percent == 0 && !core_reset_seen && cfg_cycle - last_word_cycle > RESPONSE_LIMIT + 1) begin
      fail($sformatf("response to the request to %03h came %0d cycles after its last word, more than %0d", address,
                     cfg_cycle - last_word_cycle, RESPONSE_LIMIT));
    end
    if (header[11:0] !== address || header[29:12] !== 18'd0) begin
      fail($sformatf("response header %08h does not match the request to %03h", header, address));
    end
    if (operation == PKT_READ && status == RESP_OK) begin
      get(data, received);
      if (!received) begin
        fail($sformatf("no data word after the read response of %03h", address));
      end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] status);
    bit taken;
    logic [31:0] unused;
    status = 2'bxx;
    send_request(PKT_WRITE, address, data, taken);
    if (taken) begin
      receive_response(PKT_WRITE, address, status, unused);
    end
    if (trace) begin
      $display("cfg: write %03h = %08h, status %b", address, data, status);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] status);
    bit taken;
    status = 2'bxx;
    data = 'x;
    send_request(PKT_READ, address, '0, taken);
    if (taken) begin
      receive_response(PKT_READ, address, status, data);
    end
    if (trace) begin
      $display("cfg: read %03h = %08h, status %b", address, data, status);
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] status;
    write(address, data, status);
    if (status !== RESP_OK) begin
      fail($sformatf("write of %08h to %03h gave status %b", data, address, status));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] status;
    read(address, data, status);
    if (status !== RESP_OK) begin
      fail($sformatf("read of %03h gave status %b", address, status));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_ok(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // Drop what is queued, for example after a reset.
  function automatic int flush();
    int count;
    count = responses.size();
    responses.delete();
    return count;
  endfunction

endmodule
