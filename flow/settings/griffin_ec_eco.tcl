# Top ECO revision settings

# front-end timing
# Flat timing counts the budgets from the whole hierarchy's mean clock arrival, at a register inside a lane that
# shares only the tree's root with the strip, so a moved residual output read 57 ps worse there than in the top's
# own timing, whose reference shares the strip's branch (52 ps of reconvergence credit). Repair the top to 75 ps,
# which leaves the residual outputs about 20 ps in flat timing.
set eco_setup_margin 75
set eco_hold_margin 20

# The hold buffers of an input path step down one size at a time, and only while the path keeps its hold margin.
set hold_buffer_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# change allowance, a share of the base revision's standard cells
set eco_cell_share 0.03
