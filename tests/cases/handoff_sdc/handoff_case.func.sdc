# handoff_case func constraints, written by hand for scripts/check_handoff_sdc.py (make check-scripts)
current_design handoff_case
create_clock -name clk -period 500.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_load -pin_load 5.0000 [get_ports {out_data}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {in_data[0]}]
set_input_delay 200.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {in_data[1]}]
set_input_delay 200.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {in_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {out_data}]
set_output_delay 200.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first_reg/CLK}] [get_ports {out_data}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {in_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {in_data[0]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
