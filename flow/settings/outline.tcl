# Outlines
# Written by python3 flow/outline.py (make outline) from the synthesized areas; rerun it rather than edit this file.

# die of each level
set outline_die {
  ec_lane {85.104 241.920}
  ec_estimator {57.456 241.920}
  griffin_ec {480.384 282.960}
}

# partition origins at the top, west to east
set partition_row_x {50.112 141.696 233.280 297.216 388.800}
