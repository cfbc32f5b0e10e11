`verilator_config
// Package constants that the lane does not use
lint_off -rule UNUSEDPARAM -file "*ec_pkg.sv"
// Scan is stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/ec_lane.sv" -match "*scan_in*"
// SRAM read flags; the wrappers already zero the data outside read cycles
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/*" -match "*rvalid*"
// Bits above or below a field that the lane drops on purpose
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/*" -match "Bits of signal are not used*"
// Assertion-only flag that starts at 0 in simulation and that synthesis drops with its assertion
lint_off -rule PROCASSINIT -file "*rtl/lane/ec_lane_stream.sv" -match "*reset_seen*"
