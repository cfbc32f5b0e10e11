# Outlines
# Written by python3 flow/outline.py (make outline) from the synthesized areas; rerun it rather than edit this file.

# die of each level
set outline_die {
  ec_lane {77.760 226.800}
  ec_estimator {62.208 226.800}
  griffin_ec {457.920 267.840}
}

# partition origins at the top, west to east
set partition_row_x {50.112 134.784 219.456 288.576 373.248}
