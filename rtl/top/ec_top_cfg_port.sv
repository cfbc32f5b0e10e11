// Configuration packet port

module ec_top_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        core_active,

  // packet streams
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // request half of the crossing
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_BAD = 2'b01;
  localparam logic [1:0] STATUS_ABORTED = 2'b10;

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    WAIT_ACK,
    RELEASE,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        in_taken;
  logic [31:0] in_word;
  logic        take;
  logic        ready_q;
  logic        valid_q;
  logic        out_taken;
  logic [1:0]  status;
  logic [31:0] rdata;

  // accept a word only while both domains are out of reset
  assign cfg_in_ready = ready_q & rst_n & core_active;
  assign take = cfg_in_valid & cfg_in_ready;

  // register the input port
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      in_taken <= 1'b0;
    end else begin
      in_taken <= take;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (take) begin
      in_word <= cfg_in_data;
    end
  end

  // Gate the output valid with the reset, so no word is offered in the cycle the reset is asserted.
  assign cfg_out_valid = valid_q & rst_n;
  assign out_taken = valid_q & cfg_out_ready;

  // choose the next state
  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (in_taken) begin
          case (in_word[31:30])
            OP_WRITE: state_next = DATA;
            OP_READ: state_next = WAIT_ACK;
            default: state_next = RELEASE;
          endcase
        end
      end
      DATA: begin
        if (in_taken) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (!core_active || acknowledge) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge) begin
          state_next = SEND_HEADER;
        end
      end
      SEND_HEADER: begin
        if (out_taken) begin
          state_next = (!request_write && status == STATUS_OK) ? SEND_DATA : HEADER;
        end
      end
      SEND_DATA: begin
        if (out_taken) begin
          state_next = HEADER;
        end
      end
      default: state_next = HEADER;
    endcase
  end

  // run the packet state machine
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      state <= HEADER;
      request <= 1'b0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      state <= state_next;
      // Raise the request a cycle after its fields are loaded, so they have settled before it crosses.
      request <= state == WAIT_ACK && state_next == WAIT_ACK;
      ready_q <= ~take & (state_next == HEADER || state_next == DATA);
      valid_q <= state_next == SEND_HEADER || state_next == SEND_DATA;
    end
  end

  // hold the request fields
  always_ff @(posedge cfg_clk) begin
    if (state == HEADER && in_taken) begin
      request_write <= in_word[31:30] == OP_WRITE;
      request_addr <= in_word[11:0];
    end
    if (state == DATA && in_taken) begin
      request_wdata <= in_word;
    end
  end

  // capture the response
  always_ff @(posedge cfg_clk) begin
    if (state == HEADER && in_taken) begin
      status <= STATUS_BAD;
    end else if (state == WAIT_ACK && !core_active) begin
      status <= STATUS_ABORTED;
    end else if (state == WAIT_ACK && acknowledge) begin
      status <= response_status;
      rdata <= response_rdata;
    end
  end

  // load each output word as its state is entered
  always_ff @(posedge cfg_clk) begin
    if (state == RELEASE && state_next == SEND_HEADER) begin
      cfg_out_data <= {status, 18'd0, request_addr};
    end else if (state == SEND_HEADER && state_next == SEND_DATA) begin
      cfg_out_data <= rdata;
    end
  end

endmodule
