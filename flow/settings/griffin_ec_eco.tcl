# Top ECO revision settings

# front-end timing
# Repair to 20 ps above the new budgets, as the base revision's timing ECO did, because sign-off's extraction can
# read a path a few ps worse than the flow's.
set eco_setup_margin 20
set eco_hold_margin 20

# The hold buffers of an input path step down one size at a time, and only while the path keeps its hold margin.
set hold_buffer_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# change allowance, a share of the base revision's standard cells
set eco_cell_share 0.03
