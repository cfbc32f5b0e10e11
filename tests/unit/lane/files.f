rtl/pkg/ec_pkg.sv
rtl/common/ec_clock_gate.sv
rtl/common/ec_sram_256x32.sv
rtl/common/ec_sram_256x64.sv
rtl/common/ec_sram_256x128.sv
rtl/lane/ec_lane_cmul.sv
rtl/lane/ec_lane_round.sv
rtl/lane/ec_lane_taps.sv
rtl/lane/ec_lane_canceller.sv
rtl/lane/ec_lane_correlator.sv
rtl/lane/ec_lane_stream.sv
rtl/lane/ec_lane_link_rx.sv
rtl/lane/ec_lane_link_tx.sv
rtl/lane/ec_lane_acq.sv
rtl/lane/ec_lane_regs.sv
rtl/lane/ec_lane.sv
