# Lane settings with faults

set core_margin 1.080
set core_utilization 40
set macro_halo 3.0
set grid_top_layer M7
set min_routing_layer M2
set max_routing_layer M7
