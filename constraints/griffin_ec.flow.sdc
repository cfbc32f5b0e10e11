# Griffin-EC top level, flow constraints

# Read the functional constraints with the scan enable free, so that placement, the clock tree and repair also
# time and fix the shift paths.
set ::scan_en_free 1
source constraints/griffin_ec.func.sdc
