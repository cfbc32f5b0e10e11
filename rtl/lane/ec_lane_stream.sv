// Snapshot sample stream

module ec_lane_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        convert,
  input  logic [3:0]  shift,
  input  logic        pop,
  output logic [31:0] head,
  output logic        read,
  output logic [7:0]  read_addr,
  input  logic        grant,
  input  logic [63:0] rdata
);

  logic [7:0]       next_word;
  logic             fetch_valid;
  logic [63:0]      converted;
  logic [1:0][63:0] fifo;
  logic [63:0]      head_word;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             half;
  logic [2:0]       pending;

  // keep two words in hand or on the way
  assign pending = 3'(count) + 3'(fetch_valid);
  assign read = ~restart & (pending < 3'd2);
  assign read_addr = next_word;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      next_word <= 8'd0;
      fetch_valid <= 1'b0;
    end else begin
      if (grant) begin
        next_word <= next_word + 8'd1;
      end
      fetch_valid <= grant;
    end
  end

  // scale the residual for the correlators
  for (genvar part = 0; part < 4; part++) begin : g_convert
    logic signed [31:0] scaled;
    logic [7:0]         narrow;

    assign scaled = 32'($signed(rdata[16 * part +: 16])) <<< shift;

    ec_lane_round #(
      .IN_WIDTH  (32),
      .SHIFT     (8),
      .OUT_WIDTH (8)
    ) u_round (
      .value  (scaled),
      .result (narrow)
    );

    assign converted[16 * part +: 16] = convert ? {{8{narrow[7]}}, narrow} : rdata[16 * part +: 16];
  end

  // queue the words
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      half <= 1'b0;
    end else begin
      if (fetch_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        half <= ~half;
      end
      if (pop && half) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + 2'(fetch_valid) - 2'(pop & half);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_word;

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (fetch_valid & (write_pointer == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= converted;
    end

    assign fifo[entry] = entry_word;
  end

  assign head_word = fifo[read_pointer];

  // Check only after a reset has been seen, because the state before it is random. Synthesis drops this flag
  // with the assertion that reads it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // catch a pop from an empty queue
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !restart && pop) begin
      assert (count != 2'd0)
      else $error("snapshot stream popped while empty");
    end
  end

  assign head = half ? head_word[63:32] : head_word[31:0];

endmodule
