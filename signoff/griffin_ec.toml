# Griffin-EC top-level sign-off

include = ["signoff/griffin_ec.limits.toml", "signoff/griffin_ec.common.toml"]
design = "designs/griffin_ec.json"

# The what-if run swaps in constraints/griffin_ec.whatif.sdc with -D func_sdc=..., and -D layout=... times a saved layout.
[vars]
func_sdc = "constraints/griffin_ec.func.sdc"
layout = "build/griffin_ec"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/griffin_ec.shift.sdc"]

# Power of the whole block held at the gated SRAM clocks' figure (197.175 mW) plus 2%, so that a later change cannot
# give it back unseen
[[goal]]
figure = "power_mw"
max = 201.12

# Released views of the base revision, from make release-views
[[rebuilt]]
committed = "release/base/griffin_ec*"
built = "build/release/base/griffin_ec*"
