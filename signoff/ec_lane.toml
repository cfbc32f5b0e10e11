# Lane partition sign-off

include = "signoff/ec_lane.limits.toml"
design = "designs/ec_lane.json"

# -D layout=... judges a saved copy of the layout.
[vars]
layout = "build/ec_lane"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_lane.shift.sdc"]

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

# Inputs that the lane never reads
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the lane's only writable registers are CONTROL (bit 0) and CORR_INDEX (bits 9:0), so the bus's upper write bits are never stored"

[power]
workload = "test=workload"

# Power held at the gated SRAM clocks' figure (40.155 mW) plus 2%, so that a later change cannot give it back unseen
[[goal]]
figure = "power_mw"
max = 40.96

# Released views of both revisions, from make release-views
[[rebuilt]]
committed = "release/base/ec_lane*"
built = "build/release/base/ec_lane*"

[[rebuilt]]
committed = "release/eco/ec_lane*"
built = "build/release/eco/ec_lane*"
