# Griffin-EC top level, timing views

# Read the functional constraints without the port driver, which a timing model must not count into its arcs.
# The driver command is stubbed out while they are read, so that the functional file, whose content every layout
# stage of the top keys on, stays unchanged.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source constraints/griffin_ec.func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
