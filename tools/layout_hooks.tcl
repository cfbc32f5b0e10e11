# Place-and-route options of laypnr

# Repair hold only where an end misses the margin. By default laypnr also pads ends that meet it, and each stage's
# repair pads them again, so the top's front-end inputs left sign-off with 50 to 90 ps of hold slack at FF.
set ::hold_repair_options {-hold_missed_only}

# Leave out the buffers that sharpen edges on nets into and over the hardened partitions. They guard against
# crosstalk, which no limit of this design asks for, and took about 5,700 of the top's cells.
set_signoff_parts -noise_cures 0

# Keep a buffer on every port where the level's settings ask for it. The top's core reset input reached its
# synchronizers with no buffer once the edge cures were off, and sign-off wants one at each port that switches.
if {[info exists ::keep_port_buffers] && $::keep_port_buffers} {
  set_opt_config -keep_port_buffers 1
}
