# Griffin-EC top level, ECO revision, functional mode

# The ECO revision follows the front end's final floorplan, whose input and output delays are 509 ps (50% of the
# core period). Everything else is the base revision's.
set ::whatif_fe_budget 509
source constraints/griffin_ec.func.sdc
