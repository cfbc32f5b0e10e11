# Griffin-EC top level, scan shift

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Clocks
# The tester shifts both domains at 100 MHz, and they stay unrelated.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk_core cfg_clk}]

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
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival cfg_clk]

# Tester timing, 40% of the shift period on every port
set core_inputs {fe_ref_data* fe_ref_valid fe_rx_data* fe_rx_valid}
set core_outputs {fe_res_data* fe_res_valid}
set cfg_inputs {cfg_in_data* cfg_in_valid cfg_out_ready scan_in[23]}
set cfg_outputs {cfg_in_ready cfg_out_data* cfg_out_valid scan_out[23]}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set cfg_inputs [get_ports $cfg_inputs]
set cfg_outputs [get_ports $cfg_outputs]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Crossings between the domains
# No chain mixes the clocks, so only the functional handshake joins them, which the shift itself never exercises.
# Keep the functional mode's bound of one core period, and drop the hold check between the unrelated clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Drop hold between the unrelated clocks, for the reason above.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Bound the other direction alike.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# Drop hold in that direction too.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# Resets
# Both resets stay asynchronous in shift. Bound their paths to the synchronizers and outputs as in functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n cfg_rst_n}]
# Drop hold on the asynchronous resets, whose release the synchronizers retime.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
