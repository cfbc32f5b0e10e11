# Estimator partition sign-off

include = "signoff/ec_estimator.limits.toml"
design = "designs/ec_estimator.json"

# -D layout=... judges a saved copy of the layout.
[vars]
layout = "build/ec_estimator"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_estimator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_estimator.shift.sdc"]

# Port budgets of the partition
# Ports are registered next to their pins, so 60% of the period goes to the top's wiring and about 400 ps stay inside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

# tester timing in scan shift, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAM models that write plainly and give X after a cycle without a read

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement, and the RTL ties scan_out low"

[power]
workload = "test=workload"

# Power held at the gated SRAM clocks' figure (16.162 mW) plus 2%, so that a later change cannot give it back unseen
[[goal]]
figure = "power_mw"
max = 16.49

# Released views of both revisions, from make release-views
[[rebuilt]]
committed = "release/base/ec_estimator*"
built = "build/release/base/ec_estimator*"

[[rebuilt]]
committed = "release/eco/ec_estimator*"
built = "build/release/eco/ec_estimator*"
