# Griffin-EC top level, functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Clocks
create_clock -name clk_core -period 1017.25 [get_ports clk_core]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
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

# Hold the scan enable low, because this mode times the functional paths alone. The flow's variant leaves it
# free, so that placement and repair see the shift paths at the functional period too.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival cfg_clk]

# Front-end buses
# The what-if constraints raise the budget to the ECO revision's 509 ps through ::whatif_fe_budget.
set fe_budget 407
if {[info exists ::whatif_fe_budget]} {
  set fe_budget $::whatif_fe_budget
}
# The flow's constraints move the inputs' earliest change ahead by ::fe_input_hold_margin.
set fe_earliest 0
if {[info exists ::fe_input_hold_margin]} {
  set fe_earliest [expr {-$::fe_input_hold_margin}]
}
set fe_inputs [get_ports {fe_ref_data* fe_ref_valid fe_rx_data* fe_rx_valid}]
set fe_outputs [get_ports {fe_res_data* fe_res_valid}]
set_input_delay {*}$core_outside -max $fe_budget $fe_inputs
set_input_delay {*}$core_outside -min $fe_earliest $fe_inputs
set_output_delay {*}$core_outside -max $fe_budget $fe_outputs
set_output_delay {*}$core_outside -min 0 $fe_outputs

# Configuration stream
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay {*}$cfg_outside -max 1800 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1800 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports
# Scan data moves only in shift, which the shift mode times at 10 ns. Here scan_in still meets the setup check on
# SI of a chain's first flop and the last flop of a chain drives scan_out, so both keep a short outside budget of
# 50 ps on the core chains. A partition keeps 407 ps of the period inside and leaves 610 ps outside its scan pins,
# which gives the top's wire 560 ps across the row. Chain 23 runs on the configuration clock and stays in the
# west column, so it keeps 40% of that clock.
set core_scan_inputs scan_en
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set scan_budget 50
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$cfg_outside -max 1600 [get_ports {scan_in[23]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {scan_out[23]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[23]}]

# Crossings between the domains
# The configuration handshake passes its request and acknowledge through two-flop synchronizers and holds its data
# until the far side has answered. Bound each crossing to one core period so that held data settles before it is
# sampled, and drop the hold check, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Drop hold between the unrelated clocks, for the reason above.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
# Bound the acknowledge and the response data into the configuration domain alike.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks cfg_clk]
# Drop hold in that direction too.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer in each domain, whose clear also
# drops fe_res_valid, cfg_in_ready and cfg_out_valid at once. Bound these paths to one core period so that both
# domains and the outputs see an assertion in the same cycle or the next.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n cfg_rst_n}]
# Drop hold on the asynchronous resets, whose release the synchronizers retime.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
