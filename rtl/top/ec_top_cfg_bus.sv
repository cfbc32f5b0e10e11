// Register bus master

module ec_top_cfg_bus (
  input  logic         clk_core,
  input  logic         rst_n,

  // acknowledge half of the crossing
  input  logic         request,
  input  logic         request_write,
  input  logic [11:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [1:0]   response_status,
  output logic [31:0]  response_rdata,

  // register bus, block b on bit [b] and bits [32b+31:32b]
  output logic [5:0]   reg_valid,
  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [5:0]   reg_ack,
  input  logic [191:0] reg_rdata
);

  localparam int NUM_BLOCKS = 6;
  localparam logic [6:0] TIMEOUT = 7'd65;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_BAD = 2'b01;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RESPOND,
    RELEASE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        request_prev;
  logic        start;
  logic [5:0]  select;
  logic [6:0]  wait_count;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [31:0] rdata_selected;

  // synchronize the request
  ec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Start only on a rising request, and take the request as high through reset, so a request cut short by
  // a reset is never replayed.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_prev <= 1'b1;
    end else begin
      request_prev <= request_seen;
    end
  end

  assign start = (state == IDLE) & request_seen & ~request_prev;

  // select the answering block
  always_comb begin
    rdata_selected = '0;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      if (select[b]) begin
        rdata_selected = reg_rdata[32*b +: 32];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= |(reg_ack & select);
    end
  end

  always_ff @(posedge clk_core) begin
    rdata_q <= rdata_selected;
  end

  // run one access at a time
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      select <= '0;
      reg_valid <= '0;
      wait_count <= '0;
      acknowledge <= 1'b0;
      response_status <= STATUS_OK;
    end else begin
      reg_valid <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            wait_count <= '0;
            if (request_addr[11:8] < 4'(NUM_BLOCKS)) begin
              state <= ACCESS;
              select <= 6'b1 << request_addr[10:8];
              reg_valid <= 6'b1 << request_addr[10:8];
            end else begin
              state <= RESPOND;
              response_status <= STATUS_BAD;
            end
          end
        end
        // Accept an acknowledge up to 64 cycles after the strobe, which is a count of 65 here because
        // the acknowledge arrives through a register.
        ACCESS: begin
          wait_count <= wait_count + 7'd1;
          if (ack_q) begin
            state <= RESPOND;
            select <= '0;
            response_status <= STATUS_OK;
          end else if (wait_count == TIMEOUT) begin
            state <= RESPOND;
            select <= '0;
            response_status <= STATUS_BAD;
          end
        end
        RESPOND: begin
          state <= RELEASE;
          acknowledge <= 1'b1;
        end
        RELEASE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // hold the bus fields and the read word
  always_ff @(posedge clk_core) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr <= request_addr[7:0];
      reg_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == ACCESS && ack_q) begin
      response_rdata <= rdata_q;
    end
  end

endmodule
