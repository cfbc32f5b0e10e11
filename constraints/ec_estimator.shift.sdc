# Estimator partition, scan shift

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Clock
# The tester shifts at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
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

# Hold the scan enable high, because this mode times the shift paths through the chains.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Port budgets
# The top gives each partition port the same 40% of the shift period as its own ports.
set budget 4000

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
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
