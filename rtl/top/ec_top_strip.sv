// South strip

module ec_top_strip (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // front-end ports
  input  logic [127:0] fe_ref_data,
  input  logic         fe_ref_valid,
  input  logic [127:0] fe_rx_data,
  input  logic         fe_rx_valid,
  output logic [127:0] fe_res_data,
  output logic         fe_res_valid,

  // port stage towards the snapshot
  output logic [127:0] port_ref_data,
  output logic         port_ref_valid,
  input  logic         mark_next,

  // lanes, chain c on bits [32c+31:32c] and [c]
  output logic [511:0] live_ref_data,
  output logic [3:0]   live_ref_valid,
  output logic [127:0] live_rx_data,
  output logic [3:0]   live_rx_valid,
  output logic [3:0]   live_mark,
  input  logic [127:0] res_data,
  input  logic [3:0]   res_valid
);

  logic [127:0] port_rx_data;
  logic         port_rx_valid;
  logic [3:0]   lane_clk;
  logic [127:0] collect_data;
  logic [3:0]   collect_valid;
  logic         res_valid_q;
  logic         output_rst_n;

  // register the input ports
  always_ff @(posedge clk_core) begin
    port_ref_data <= fe_ref_data;
    port_rx_data <= fe_rx_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_ref_valid <= 1'b0;
      port_rx_valid <= 1'b0;
    end else begin
      port_ref_valid <= fe_ref_valid;
      port_rx_valid <= fe_rx_valid;
    end
  end

  // distribute to each lane
  for (genvar c = 0; c < 4; c++) begin : g_lane
    ec_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (port_ref_valid | port_rx_valid),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[c])
    );

    logic [127:0] ref_word;
    logic [31:0]  rx_word;

    always_ff @(posedge lane_clk[c]) begin
      ref_word <= port_ref_data;
      rx_word <= port_rx_data[32*c +: 32];
    end

    assign live_ref_data[128*c +: 128] = ref_word;
    assign live_rx_data[32*c +: 32] = rx_word;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        live_ref_valid[c] <= 1'b0;
        live_rx_valid[c] <= 1'b0;
        live_mark[c] <= 1'b0;
      end else begin
        live_ref_valid[c] <= port_ref_valid;
        live_rx_valid[c] <= port_rx_valid;
        live_mark[c] <= mark_next;
      end
    end
  end

  // collect the residuals
  always_ff @(posedge clk_core) begin
    collect_data <= res_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      collect_valid <= '0;
    end else begin
      collect_valid <= res_valid;
    end
  end

  // register the output ports
  always_ff @(posedge clk_core) begin
    fe_res_data <= collect_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= &collect_valid;
    end
  end

  // Gate the valid with a reset synchronizer of its own, so it falls as soon as the reset is asserted and the gate
  // sits beside the output register instead of at the end of the reset tree.
  ec_reset_sync u_output_reset (
    .clk    (clk_core),
    .arst_n (core_rst_n),
    .rst_n  (output_rst_n)
  );

  assign fe_res_valid = res_valid_q & output_rst_n;

endmodule
