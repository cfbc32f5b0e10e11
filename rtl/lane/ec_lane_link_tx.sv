// Estimator link sender

module ec_lane_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  length,
  output logic        busy,
  output logic        fetch,
  output logic [4:0]  fetch_index,
  input  logic [31:0] word,
  output logic [31:0] le_data,
  output logic        le_valid
);

  logic [4:0]  remaining;
  logic        fetched;
  logic [31:0] le_data_n;

  // Take the word for an index one cycle after its fetch, which gives a source time to read an SRAM.
  assign fetch = remaining != 5'd0;
  assign busy = fetch | fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 5'd0;
      fetch_index <= 5'd0;
      fetched <= 1'b0;
    end else begin
      if (start && !busy) begin
        remaining <= length;
        fetch_index <= 5'd0;
      end else if (fetch) begin
        remaining <= remaining - 5'd1;
        fetch_index <= fetch_index + 5'd1;
      end
      fetched <= fetch;
    end
  end

  // Drive the link. The data is held inverted, so that the flops' inverted outputs drive the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      le_valid <= 1'b0;
      le_data_n <= '1;
    end else begin
      le_valid <= fetched;
      le_data_n <= fetched ? ~word : '1;
    end
  end

  assign le_data = ~le_data_n;

endmodule
