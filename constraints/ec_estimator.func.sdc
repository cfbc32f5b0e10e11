# Estimator partition, functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Clock
create_clock -name clk_core -period 1017.25 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views serve every corner, so they get the wider derate that a typical-only view needs.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold the scan enable low, because this mode times the functional paths alone. The flow's variant leaves it
# free, so that placement and repair see the shift paths at the functional period too.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without the driver, because the model would count it into every arc.
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Port budgets
# Every port but clock, reset and scan is registered next to its pin, so 60% of the period (610 ps) goes to the top's
# wiring across the partition row and about 400 ps stay for the flop and its wire inside.
set budget 610

# Lane links
set_input_delay {*}$outside -max $budget [get_ports le_*]
set_input_delay {*}$outside -min 0 [get_ports le_*]
set_output_delay {*}$outside -max $budget [get_ports el_*]
set_output_delay {*}$outside -min 0 [get_ports el_*]

# Sequencer commands
set_input_delay {*}$outside -max $budget [get_ports {seq_ready seq_done}]
set_input_delay {*}$outside -min 0 [get_ports {seq_ready seq_done}]
set_output_delay {*}$outside -max $budget [get_ports {seq_valid seq_op* seq_first* seq_count*}]
set_output_delay {*}$outside -min 0 [get_ports {seq_valid seq_op* seq_first* seq_count*}]

# Register bus
set bus_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set bus_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max $budget $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max $budget $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Reset
# The top releases rst_n from its own synchronizer, so here it is an ordinary core-domain input.
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
