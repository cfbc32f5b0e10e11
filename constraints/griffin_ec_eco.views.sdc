# Griffin-EC top level, ECO revision, timing views

# Read the ECO revision's functional constraints, with their 509 ps front-end budgets, without the port driver, as
# the base revision's views do.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source constraints/griffin_ec_eco.func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
