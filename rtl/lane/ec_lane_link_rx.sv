// Estimator link receiver

module ec_lane_link_rx
  import ec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      data,
  input  logic             valid,
  output logic             capture_cmd,
  output logic             pass_cmd,
  output logic             atom_cmd,
  output logic             gram_cmd,
  output logic             residual_cmd,
  output logic             commit_cmd,
  output logic             track_cmd,
  output logic [1:0]       atom_ref,
  output logic [7:0]       atom_delay,
  output logic [2:0]       gram_count,
  output logic [3:0][1:0]  gram_ref,
  output logic [3:0][7:0]  gram_delay,
  output logic [7:0]       residual_delay,
  output logic             residual_first,
  output logic             residual_last,
  output logic             residual_chained,
  output logic [2:0]       residual_count,
  output logic [3:0][1:0]  residual_ref,
  output logic [3:0][17:0] residual_re,
  output logic [3:0][17:0] residual_im,
  output logic             tap_write,
  output logic [4:0]       tap_index,
  output logic             tap_valid,
  output logic [7:0]       tap_delay,
  output logic [17:0]      tap_re,
  output logic [17:0]      tap_im
);

  logic [3:0]       opcode;
  logic [3:0]       header_op;
  logic [3:0]       remaining;
  logic [2:0]       word_index;
  logic             in_payload;
  logic             header;
  logic             payload_last;
  logic [3:0]       mask;
  logic             chained;
  logic [2:0]       mask_count;
  logic [3:0][1:0]  mask_ref;
  logic [3:0]       header_length;
  logic [1:0]       write_ref;
  logic [2:0]       write_entry;

  assign in_payload = remaining != 4'd0;
  assign header = valid & ~in_payload;
  assign opcode = data[31:28];
  assign payload_last = valid & (remaining == 4'd1);

  // list the references of a residual sweep, the chained tap first
  assign mask = data[17:14];
  assign chained = data[11];

  always_comb begin
    mask_count = 3'(chained);
    mask_ref = '0;
    mask_ref[0] = data[27:26];
    for (int r = 0; r < 4; r++) begin
      if (mask[r]) begin
        mask_ref[mask_count[1:0]] = 2'(r);
        mask_count = mask_count + 3'd1;
      end
    end
  end

  // count the payload words
  always_comb begin
    case (opcode)
      OP_GRAM: header_length = (data[3:0] > 4'd4) ? 4'd4 : data[3:0];
      OP_RESIDUAL: header_length = {mask_count, 1'b0};
      OP_TAP_WRITE: header_length = 4'd2;
      default: header_length = 4'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 4'd0;
      word_index <= 3'd0;
      header_op <= 4'd0;
    end else if (header) begin
      remaining <= header_length;
      word_index <= 3'd0;
      header_op <= opcode;
    end else if (valid) begin
      remaining <= remaining - 4'd1;
      word_index <= word_index + 3'd1;
    end
  end

  // keep the header fields
  always_ff @(posedge clk) begin
    if (header) begin
      case (opcode)
        OP_ATOM: begin
          atom_ref <= data[9:8];
          atom_delay <= data[7:0];
        end
        OP_GRAM: begin
          gram_count <= header_length[2:0];
        end
        OP_RESIDUAL: begin
          residual_delay <= data[7:0];
          residual_first <= data[12];
          residual_last <= data[13];
          residual_chained <= chained;
          residual_count <= mask_count;
          residual_ref <= mask_ref;
          if (chained) begin
            atom_ref <= data[27:26];
            atom_delay <= data[25:18];
          end
        end
        OP_TAP_WRITE: begin
          write_ref <= data[9:8];
          write_entry <= data[12:10];
          tap_valid <= data[13];
          tap_delay <= data[21:14];
        end
        default: begin
        end
      endcase
    end
  end

  // keep the payload words
  always_ff @(posedge clk) begin
    if (valid && in_payload) begin
      case (header_op)
        OP_GRAM: begin
          gram_ref[word_index[1:0]] <= data[9:8];
          gram_delay[word_index[1:0]] <= data[7:0];
        end
        OP_RESIDUAL: begin
          if (word_index[0]) begin
            residual_im[word_index[2:1]] <= data[17:0];
          end else begin
            residual_re[word_index[2:1]] <= data[17:0];
          end
        end
        OP_TAP_WRITE: begin
          if (word_index[0]) begin
            tap_im <= data[17:0];
          end else begin
            tap_re <= data[17:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign tap_index = 5'(write_ref) * 5'd7 + 5'(write_entry);

  // strobe finished messages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_cmd <= 1'b0;
      pass_cmd <= 1'b0;
      atom_cmd <= 1'b0;
      gram_cmd <= 1'b0;
      residual_cmd <= 1'b0;
      commit_cmd <= 1'b0;
      track_cmd <= 1'b0;
      tap_write <= 1'b0;
    end else begin
      capture_cmd <= header & (opcode == OP_CAPTURE_ARM);
      pass_cmd <= header & (opcode == OP_PASS);
      atom_cmd <= header & (opcode == OP_ATOM);
      gram_cmd <= (header & (opcode == OP_GRAM) & (header_length == 4'd0)) | (payload_last & (header_op == OP_GRAM));
      residual_cmd <= (header & (opcode == OP_RESIDUAL) & (header_length == 4'd0)) | (payload_last & (header_op == OP_RESIDUAL));
      commit_cmd <= header & (opcode == OP_TAP_COMMIT);
      track_cmd <= header & (opcode == OP_TRACK_CAPTURE);
      tap_write <= payload_last & (header_op == OP_TAP_WRITE) & (write_entry != 3'd7);
    end
  end

endmodule
