`verilator_config
// Package constants that the lane does not use
lint_off -rule UNUSEDPARAM -file "*ec_pkg.sv"
// Scan is stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/ec_lane.sv" -match "*scan_in*"
// SRAM read flags; the wrappers already zero the data outside read cycles
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/*" -match "*rvalid*"
// Bits above or below a field that the lane drops on purpose
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/*" -match "Bits of signal are not used*"
