// Lane link receiver

module ec_est_link_rx
  import ec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data,
  input  logic        valid,
  output logic [31:0] header,
  output logic        word_valid,
  output logic [31:0] word,
  output logic [4:0]  word_index,
  output logic        message_done
);

  logic [31:0] held_header;
  logic        in_payload;
  logic [5:0]  remaining;
  logic [5:0]  length;
  logic [4:0]  count;

  // payload length of each message
  always_comb begin
    case (data[31:28])
      OP_CORR_WORD: length = 6'd4;
      OP_ATOM_RESULT: length = 6'd4;
      OP_GRAM_RESULT: length = {1'b0, data[3:0], 1'b0};
      OP_REGRESSOR: length = 6'(data[4:0]) + 6'd1;
      default: length = 6'd0;
    endcase
  end

  // The pin register already holds the word, so payload words pass straight through.
  assign header = in_payload ? held_header : data;
  assign word = data;
  assign word_valid = valid && in_payload;
  assign word_index = count;
  assign message_done = valid && (in_payload ? (remaining == 6'd1) : (length == 6'd0));

  // track the message boundaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_header <= '0;
      in_payload <= 1'b0;
      remaining <= '0;
      count <= '0;
    end else if (valid) begin
      if (!in_payload) begin
        held_header <= data;
        count <= '0;
        remaining <= length;
        in_payload <= (length != 6'd0);
      end else begin
        count <= count + 5'd1;
        remaining <= remaining - 6'd1;
        if (remaining == 6'd1) begin
          in_payload <= 1'b0;
        end
      end
    end
  end

endmodule
