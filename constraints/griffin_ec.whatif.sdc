# Griffin-EC top level, front-end what-if

# Time the base revision against the ECO revision's front-end budget of 509 ps (50% of the period), so that the
# frozen strip is known to carry it. This file serves only that what-if run.
set ::whatif_fe_budget 509
source constraints/griffin_ec.func.sdc
