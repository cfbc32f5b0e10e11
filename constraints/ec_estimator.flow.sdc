# Estimator partition, flow constraints

# Read the functional constraints with the scan enable free, so that placement, the clock tree and repair also
# time and fix the shift paths.
set ::scan_en_free 1
source constraints/ec_estimator.func.sdc

# Scan enable
# The top drives scan_en only while the clock runs at the 100 MHz shift rate, so bound every path from it to the
# 6 ns that the shift mode leaves after the tester's 40%, rather than to the core period.
set_max_delay -ignore_clock_latency 6000 -from [get_ports scan_en]
