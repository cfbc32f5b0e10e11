// Lane registers

module ec_lane_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  input  logic              sample,
  input  logic              commit_applied,
  input  logic [3:0]        block_exponent,
  input  logic              capture_armed,
  input  logic              busy,
  input  logic [27:0]       tap_valid,
  input  logic [27:0][7:0]  tap_delay,
  input  logic [27:0][17:0] tap_re,
  input  logic [27:0][17:0] tap_im,
  output logic              corr_read,
  output logic [9:0]        corr_index,
  input  logic              corr_done,
  input  logic [31:0]       corr_value,
  output logic              cancel_enable,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata
);

  logic [31:0]       samples;
  logic              sample_seen;
  logic [31:0]       commit_sample;
  logic [4:0]        active_taps;
  logic [31:0]       read_word;
  logic              tap_field;
  logic [4:0]        tap_index;
  logic [31:0]       tap_valid_padded;
  logic [31:0][7:0]  tap_delay_padded;
  logic [31:0][17:0] tap_re_padded;
  logic [31:0][17:0] tap_im_padded;
  logic              corr_request;
  logic [31:0]       reg_rdata_n;

  // Count live samples one cycle late, to keep the wide live valid net off the counter's carry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_seen <= 1'b0;
      samples <= 32'd0;
    end else begin
      sample_seen <= sample;
      if (sample_seen) begin
        samples <= samples + 32'd1;
      end
    end
  end

  // note the first sample on a new bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_sample <= 32'd0;
    end else if (commit_applied) begin
      commit_sample <= samples;
    end
  end

  // write the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_enable <= 1'b1;
    end else if (reg_valid && reg_write && reg_addr == 8'h01) begin
      cancel_enable <= reg_wdata[0];
    end
  end

  // step the correlation index
  assign corr_request = reg_valid & ~reg_write & (reg_addr == 8'h05);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_index <= 10'd0;
      corr_read <= 1'b0;
    end else begin
      if (reg_valid && reg_write && reg_addr == 8'h04) begin
        corr_index <= reg_wdata[9:0];
      end else if (corr_done) begin
        corr_index <= corr_index + 10'd1;
      end
      if (corr_request) begin
        corr_read <= 1'b1;
      end else if (corr_done) begin
        corr_read <= 1'b0;
      end
    end
  end

  // count the active taps
  always_comb begin
    active_taps = 5'd0;
    for (int k = 0; k < 28; k++) begin
      active_taps = active_taps + 5'(tap_valid[k]);
    end
  end

  // select the read word
  assign tap_index = reg_addr[4:0];
  assign tap_field = (reg_addr[4:0] < 5'd28) & (reg_addr[7] == 1'b0);
  assign tap_valid_padded = {4'd0, tap_valid};
  assign tap_delay_padded = {32'd0, tap_delay};
  assign tap_re_padded = {72'd0, tap_re};
  assign tap_im_padded = {72'd0, tap_im};

  always_comb begin
    read_word = 32'd0;
    if (reg_addr == 8'h00) begin
      read_word = {21'd0, busy, capture_armed, active_taps, block_exponent};
    end else if (reg_addr == 8'h01) begin
      read_word = {31'd0, cancel_enable};
    end else if (reg_addr == 8'h02) begin
      read_word = samples;
    end else if (reg_addr == 8'h03) begin
      read_word = commit_sample;
    end else if (reg_addr == 8'h04) begin
      read_word = {22'd0, corr_index};
    end else if (tap_field && reg_addr[6:5] == 2'd1) begin
      read_word = {tap_valid_padded[tap_index], tap_delay_padded[tap_index], 23'd0};
    end else if (tap_field && reg_addr[6:5] == 2'd2) begin
      read_word = 32'($signed(tap_re_padded[tap_index]));
    end else if (tap_field && reg_addr[6:5] == 2'd3) begin
      read_word = 32'($signed(tap_im_padded[tap_index]));
    end
  end

  // Answer in the next cycle, or once the correlation buffer has been read. The read data is held
  // inverted, so that the flops' inverted outputs drive the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata_n <= '1;
    end else begin
      reg_ack <= (reg_valid & ~corr_request) | corr_done;
      if (corr_done) begin
        reg_rdata_n <= ~corr_value;
      end else if (reg_valid && !reg_write) begin
        reg_rdata_n <= ~read_word;
      end else begin
        reg_rdata_n <= '1;
      end
    end
  end

  assign reg_rdata = ~reg_rdata_n;

endmodule
