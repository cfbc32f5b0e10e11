// Lane tap banks

module ec_lane_taps (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write,
  input  logic [4:0]        write_index,
  input  logic              write_valid,
  input  logic [7:0]        write_delay,
  input  logic [17:0]       write_re,
  input  logic [17:0]       write_im,
  input  logic              commit,
  output logic [27:0]       active_valid,
  output logic [27:0][7:0]  active_delay,
  output logic [27:0][17:0] active_re,
  output logic [27:0][17:0] active_im,
  output logic [27:0]       shadow_valid,
  output logic [27:0][7:0]  shadow_delay
);

  logic [27:0][17:0] shadow_re;
  logic [27:0][17:0] shadow_im;
  logic [27:0]       active_valid_n;
  logic [27:0][7:0]  active_delay_n;
  logic              active_clk;
  logic              active_enable;
  logic [7:0]        load_delay;
  logic [17:0]       load_re;
  logic [17:0]       load_im;

  // Clear the write bus during reset, which clocks both banks. A core reset holds the lane in reset for
  // at least two cycles, so the shadow bank takes zeros in the first and the active bank in the second.
  assign load_delay = rst_n ? write_delay : 8'd0;
  assign load_re = rst_n ? write_re : 18'd0;
  assign load_im = rst_n ? write_im : 18'd0;

  // Give each shadow entry its own gated clock to spare a load multiplexer on the shared write bus.
  // Hold each field true in one bank and inverted in the other, because the flops have only an
  // inverted output and the commit copy then needs no inverter on its 1,260 bits.
  for (genvar entry = 0; entry < 28; entry++) begin : g_shadow
    logic        entry_clk;
    logic        entry_enable;
    logic        entry_valid;
    logic [7:0]  entry_delay;
    logic [17:0] entry_re_n;
    logic [17:0] entry_im_n;

    assign entry_enable = ~rst_n | (write & (write_index == 5'(entry)));

    ec_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= write_valid;
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_delay <= load_delay;
      entry_re_n <= ~load_re;
      entry_im_n <= ~load_im;
    end

    assign shadow_valid[entry] = entry_valid;
    assign shadow_delay[entry] = entry_delay;
    assign shadow_re[entry] = ~entry_re_n;
    assign shadow_im[entry] = ~entry_im_n;
  end

  // copy the shadow bank on commit
  assign active_enable = ~rst_n | commit;

  ec_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_enable),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_valid_n <= '1;
    end else begin
      active_valid_n <= ~shadow_valid;
    end
  end

  always_ff @(posedge active_clk) begin
    active_delay_n <= ~shadow_delay;
    active_re <= shadow_re;
    active_im <= shadow_im;
  end

  assign active_valid = ~active_valid_n;
  assign active_delay = ~active_delay_n;

endmodule
