# Top settings with faults

set core_margin 1.080
set macro_halo 2.0
set grid_top_layer M8
set min_routing_layer M2
set max_routing_layer M7
