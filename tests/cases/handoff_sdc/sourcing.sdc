# handoff_case func constraints that lean on the flow, written by hand for scripts/check_handoff_sdc.py (make check-scripts)
create_clock -name clk -period 500 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max $::budget [get_ports {in_data[*]}]
