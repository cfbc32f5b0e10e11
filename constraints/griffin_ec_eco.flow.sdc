# Griffin-EC top level, ECO revision, flow constraints

# Read the ECO revision's budgets with the scan enable free, as the base revision's flow does.
set ::scan_en_free 1

# Repair the front-end inputs' hold 10 ps beyond their budget. Flat timing counts the budget from the mean clock
# arrival of every register in the hierarchy, which need not be the top's own mean.
set ::fe_input_hold_margin 10
source constraints/griffin_ec_eco.func.sdc

# Scan enable
# The tester switches scan_en only while both clocks run at the 100 MHz shift rate, so bound every path from it to
# the 6 ns that the shift mode leaves after the tester's 40%.
set_max_delay -ignore_clock_latency 6000 -from [get_ports scan_en]
