# Griffin-EC top level, flow constraints

# Read the functional constraints with the scan enable free, so that placement, the clock tree and repair also
# time and fix the shift paths.
set ::scan_en_free 1

# Repair the front-end inputs' hold 10 ps beyond their budget. Flat timing counts the budget from the mean clock
# arrival of every register in the hierarchy, which need not be the top's own mean.
set ::fe_input_hold_margin 10
source constraints/griffin_ec.func.sdc

# Scan enable
# The tester switches scan_en only while both clocks run at the 100 MHz shift rate, so bound every path from it to
# the 6 ns that the shift mode leaves after the tester's 40%. This replaces the core period on the core flops and the
# 1 ns crossing bound on the configuration flops, neither of which scan_en ever has to meet.
set_max_delay -ignore_clock_latency 6000 -from [get_ports scan_en]
