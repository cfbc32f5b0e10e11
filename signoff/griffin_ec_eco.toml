# Griffin-EC top-level sign-off, ECO revision

include = ["signoff/griffin_ec.limits.toml", "signoff/griffin_ec.common.toml"]
design = "designs/griffin_ec.json"

[vars]
layout = "build/griffin_ec_eco"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/griffin_ec_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/griffin_ec.shift.sdc"]

# The front end's final floorplan gives the front-end buses 509 ps (50% of the core period). Sign-off binds the
# first entry that matches a port, which is the locked 407 ps one, so a 509 ps entry here would hold nothing: an
# ECO constraint file at 450 ps passed the sdc check. make check-eco holds the ECO constraints to 509 ps instead.

# The ECO is a script on the base revision's final layout. The residual pins move, so their shapes and the south
# edge's order change, and the hold buffers that the script steps down and the buffers it adds change the netlist.
[frozen]
start = "build/griffin_ec/final.def"
keep = ["ports", "clock_tree", "logic", "outline"]

# At most 3% of the base revision's 9,654 standard cells may be added or moved.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 289

# Power of the whole block held at the gated SRAM clocks' figure (197.326 mW) plus 2%, so that a later change cannot
# give it back unseen
[[goal]]
figure = "power_mw"
max = 201.27

# Released views of the ECO revision, from make release-views
[[rebuilt]]
committed = "release/eco/griffin_ec_eco*"
built = "build/release/eco/griffin_ec_eco*"
