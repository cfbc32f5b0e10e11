// Top registers

module ec_top_regs (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        sequencer_busy,
  input  logic        snapshot_full
);

  localparam logic [31:0] ID_VALUE = 32'h4745_4331;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CORE_RESETS = 8'h03;
  localparam logic [7:0] ADDR_CORRELATORS = 8'h04;
  localparam logic [7:0] ADDR_REVISION = 8'h05;
  localparam logic [31:0] CORRELATORS_VALUE = 32'(ec_pkg::NUM_CORRELATORS);
  localparam logic [7:0] BASE_REVISION = 8'h15;
  localparam logic [7:0] METAL_REVISION = 8'h00;

  logic [31:0] scratch;
  logic [7:0]  core_resets;
  logic        core_in_reset;
  logic [7:0]  metal_revision;

  // metal revision from tie cells
  for (genvar i = 0; i < 8; i++) begin : g_metal
    ec_top_metal_bit #(.VALUE(METAL_REVISION[i])) u_bit (.value(metal_revision[i]));
  end

  // write the scratch register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_valid && reg_write && reg_addr == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  // Count core resets on the configuration reset alone, so the count survives the resets it counts.
  always_ff @(posedge clk_core) begin
    if (!cfg_rst_n) begin
      core_in_reset <= 1'b0;
      core_resets <= '0;
    end else begin
      core_in_reset <= ~rst_n;
      if (rst_n && core_in_reset) begin
        core_resets <= core_resets + 8'd1;
      end
    end
  end

  // answer one cycle after the request
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    reg_rdata <= '0;
    if (reg_valid && !reg_write) begin
      case (reg_addr)
        ADDR_ID: reg_rdata <= ID_VALUE;
        ADDR_SCRATCH: reg_rdata <= scratch;
        ADDR_STATUS: reg_rdata <= {30'd0, snapshot_full, sequencer_busy};
        ADDR_CORE_RESETS: reg_rdata <= {24'd0, core_resets};
        ADDR_CORRELATORS: reg_rdata <= CORRELATORS_VALUE;
        ADDR_REVISION: reg_rdata <= {16'd0, BASE_REVISION, metal_revision};
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
