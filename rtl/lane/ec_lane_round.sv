// Round and saturate

module ec_lane_round #(
  parameter int IN_WIDTH = 42,
  parameter int SHIFT = 15,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0] value,
  output logic        [OUT_WIDTH-1:0] result
);

  localparam int SUM_WIDTH = IN_WIDTH + 1;
  localparam int KEEP_WIDTH = SUM_WIDTH - SHIFT;

  logic signed [SUM_WIDTH-1:0]  rounded;
  logic signed [KEEP_WIDTH-1:0] kept;
  logic                         over;
  logic                         under;

  // add half and drop the fraction
  assign rounded = SUM_WIDTH'(value) + (SUM_WIDTH'(1) <<< (SHIFT - 1));
  assign kept = rounded[SUM_WIDTH-1:SHIFT];

  // clamp to the output range
  assign over = ~kept[KEEP_WIDTH-1] & (|kept[KEEP_WIDTH-2:OUT_WIDTH-1]);
  assign under = kept[KEEP_WIDTH-1] & ~(&kept[KEEP_WIDTH-2:OUT_WIDTH-1]);

  always_comb begin
    if (over) begin
      result = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
    end else if (under) begin
      result = {1'b1, {(OUT_WIDTH - 1){1'b0}}};
    end else begin
      result = kept[OUT_WIDTH-1:0];
    end
  end

endmodule
