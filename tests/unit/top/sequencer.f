rtl/pkg/ec_pkg.sv
rtl/common/ec_clock_gate.sv
rtl/common/ec_sram_256x128.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/fakeram_256x128.sv
rtl/top/ec_top_snapshot.sv
rtl/top/ec_top_sequencer.sv
tests/unit/top/ec_top_sequencer_tb.sv
