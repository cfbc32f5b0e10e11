# Estimator partition, timing views

# Read the functional constraints without the port driver, because the timing model would count it into every arc.
set ::abstract_views 1
source constraints/ec_estimator.func.sdc
