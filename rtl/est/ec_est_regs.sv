// Estimator register block

module ec_est_regs (
  input  logic         clk,
  input  logic         rst_n,

  // register bus, after the pin registers
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // settings
  output logic         track_enable,
  output logic [3:0]   chain_mask,
  output logic [3:0]   track_mask,
  output logic [31:0]  peak_floor,
  output logic [31:0]  schur_floor,
  output logic [31:0]  energy_floor,
  output logic [15:0]  lambda,
  output logic [4:0]   max_taps,
  output logic [31:0]  init_p,
  output logic         start_acquisition,
  output logic         start_pass,
  output logic         load_taps,

  // status
  input  logic         busy,
  input  logic         engaged,
  input  logic         tracking,
  input  logic         error_set,
  input  logic         skip_set,
  input  logic         saturate_set,
  input  logic [3:0]   chain_done,
  input  logic [19:0]  taps_found,
  input  logic [31:0]  acquisition_cycles,
  input  logic [31:0]  pass_cycles,
  input  logic [127:0] rls_updates,
  input  logic [31:0]  rls_max_interval,

  // taps
  input  logic [63:0]  key_valid,
  output logic         key_write,
  output logic [5:0]   key_index,
  output logic         key_write_valid,
  output logic [1:0]   key_write_ref,
  output logic [7:0]   key_write_delay,
  output logic         support_request,
  output logic         support_write,
  output logic [5:0]   support_index,
  output logic [45:0]  support_wdata,
  input  logic [45:0]  support_rdata
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_PEAK_FLOOR = 8'h02;
  localparam logic [7:0] ADDR_SCHUR_FLOOR = 8'h03;
  localparam logic [7:0] ADDR_ENERGY_FLOOR = 8'h04;
  localparam logic [7:0] ADDR_LAMBDA = 8'h05;
  localparam logic [7:0] ADDR_MAX_TAPS = 8'h06;
  localparam logic [7:0] ADDR_ACQ_CYCLES = 8'h07;
  localparam logic [7:0] ADDR_PASS_CYCLES = 8'h08;
  localparam logic [7:0] ADDR_INIT_P = 8'h09;
  localparam logic [7:0] ADDR_RLS_MAX_INTERVAL = 8'h14;

  typedef enum logic [1:0] {
    REG_IDLE,
    REG_WAIT,
    REG_READ,
    REG_MERGE
  } reg_state_t;

  reg_state_t  state;
  logic        error;
  logic        skipped;
  logic        saturated;
  logic [7:0]  held_addr;
  logic [31:21] held_key;
  logic [17:0] held_value;
  logic        held_write;
  logic [5:0]  tap_index;
  logic [1:0]  starts;
  logic        tap_space;
  logic        value_space;
  logic [31:0] plain_rdata;
  logic [45:0] merged;
  logic [17:0] field;

  assign starts = 2'(reg_wdata[0]) + 2'(reg_wdata[2]) + 2'(reg_wdata[3]);
  assign tap_space = (reg_addr >= 8'h20) && (reg_addr < 8'h60);
  assign value_space = (reg_addr >= 8'h60) && (reg_addr < 8'he0);
  assign tap_index = 6'(reg_addr - 8'h20);

  // read the plain registers
  always_comb begin
    plain_rdata = '0;
    case (reg_addr)
      ADDR_CONTROL: plain_rdata = {20'd0, track_mask, chain_mask, 2'd0, track_enable, 1'b0};
      ADDR_STATUS: plain_rdata = {3'd0, saturated, taps_found, chain_done, skipped, error, tracking, busy};
      ADDR_PEAK_FLOOR: plain_rdata = peak_floor;
      ADDR_SCHUR_FLOOR: plain_rdata = schur_floor;
      ADDR_ENERGY_FLOOR: plain_rdata = energy_floor;
      ADDR_LAMBDA: plain_rdata = {16'd0, lambda};
      ADDR_MAX_TAPS: plain_rdata = {27'd0, max_taps};
      ADDR_ACQ_CYCLES: plain_rdata = acquisition_cycles;
      ADDR_PASS_CYCLES: plain_rdata = pass_cycles;
      ADDR_INIT_P: plain_rdata = init_p;
      8'h10, 8'h11, 8'h12, 8'h13: plain_rdata = rls_updates[32*reg_addr[1:0] +: 32];
      ADDR_RLS_MAX_INTERVAL: plain_rdata = rls_max_interval;
      default: begin
      end
    endcase
  end

  // merge a value write into the support word
  always_comb begin
    field = support_rdata[17:0];
    if (held_addr >= 8'ha0) begin
      field = support_rdata[35:18];
    end
    merged = support_rdata;
    if (held_addr < 8'h60) begin
      merged[45:38] = held_key[28:21];
      merged[37:36] = held_key[30:29];
    end else if (held_addr < 8'ha0) begin
      merged[17:0] = held_value;
    end else begin
      merged[35:18] = held_value;
    end
  end

  // serve one request at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REG_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      track_enable <= 1'b0;
      chain_mask <= 4'hf;
      track_mask <= '0;
      peak_floor <= '0;
      schur_floor <= '0;
      energy_floor <= 32'h0001_0000;
      lambda <= 16'hff80;
      max_taps <= 5'd16;
      init_p <= 32'h4000_0000;
      start_acquisition <= 1'b0;
      start_pass <= 1'b0;
      load_taps <= 1'b0;
      error <= 1'b0;
      skipped <= 1'b0;
      saturated <= 1'b0;
      held_addr <= '0;
      held_key <= '0;
      held_value <= '0;
      held_write <= 1'b0;
      key_write <= 1'b0;
      support_request <= 1'b0;
      support_write <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      start_acquisition <= 1'b0;
      start_pass <= 1'b0;
      load_taps <= 1'b0;
      key_write <= 1'b0;
      support_request <= 1'b0;
      support_write <= 1'b0;
      if (error_set) begin
        error <= 1'b1;
      end
      if (skip_set) begin
        skipped <= 1'b1;
      end
      if (saturate_set) begin
        saturated <= 1'b1;
      end

      case (state)
        REG_IDLE: begin
          if (reg_valid) begin
            held_addr <= reg_addr;
            held_key <= reg_wdata[31:21];
            held_value <= reg_wdata[17:0];
            held_write <= reg_write;
            support_index <= (reg_addr >= 8'ha0) ? 6'(reg_addr - 8'ha0) : (reg_addr >= 8'h60) ? 6'(reg_addr - 8'h60) : tap_index;
            if ((tap_space || value_space) && (!reg_write || !(engaged || track_enable))) begin
              support_request <= 1'b1;
              state <= REG_WAIT;
            end else begin
              reg_ack <= 1'b1;
              reg_rdata <= reg_write ? 32'd0 : plain_rdata;
              if (reg_write) begin
                if (tap_space || value_space) begin
                  error <= 1'b1;
                end
                case (reg_addr)
                  ADDR_CONTROL: begin
                    track_enable <= reg_wdata[1];
                    chain_mask <= reg_wdata[7:4];
                    track_mask <= reg_wdata[11:8];
                    skipped <= 1'b0;
                    saturated <= 1'b0;
                    error <= 1'b0;
                    // Refuse a write that starts two commands, or one while another runs.
                    if (busy ? (starts != 2'd0) : (starts > 2'd1)) begin
                      error <= 1'b1;
                    end else begin
                      start_acquisition <= reg_wdata[0];
                      start_pass <= reg_wdata[2];
                      load_taps <= reg_wdata[3];
                    end
                  end
                  ADDR_PEAK_FLOOR: peak_floor <= reg_wdata;
                  ADDR_SCHUR_FLOOR: schur_floor <= reg_wdata;
                  ADDR_ENERGY_FLOOR: energy_floor <= reg_wdata;
                  ADDR_LAMBDA: lambda <= reg_wdata[15:0];
                  ADDR_MAX_TAPS: begin
                    if (reg_wdata == 32'd0 || reg_wdata > 32'd16) begin
                      error <= 1'b1;
                    end else begin
                      max_taps <= reg_wdata[4:0];
                    end
                  end
                  ADDR_INIT_P: init_p <= reg_wdata;
                  default: begin
                  end
                endcase
              end
            end
          end
        end

        REG_WAIT: begin
          state <= REG_READ;
        end

        REG_READ: begin
          if (held_write) begin
            support_request <= 1'b1;
            support_write <= 1'b1;
            support_wdata <= merged;
            if (held_addr < 8'h60) begin
              key_write <= 1'b1;
            end
            state <= REG_MERGE;
          end else begin
            reg_ack <= 1'b1;
            if (held_addr < 8'h60) begin
              reg_rdata <= {key_valid[support_index], support_rdata[37:36], support_rdata[45:38], 21'd0};
            end else begin
              reg_rdata <= 32'(signed'(field));
            end
            state <= REG_IDLE;
          end
        end

        default: begin
          reg_ack <= 1'b1;
          reg_rdata <= '0;
          state <= REG_IDLE;
        end
      endcase
    end
  end

  assign key_index = support_index;
  assign key_write_valid = held_key[31];
  assign key_write_ref = held_key[30:29];
  assign key_write_delay = held_key[28:21];

endmodule
