# Estimator settings

# floorplan
set core_utilization 52
set core_margin 1.080
set macro_halo 2.0
set gram_macro fakeram_256x64
set support_macro fakeram_32x46
set tap_distance 25

# Cell area grows from synthesis to routing by scan flops, repair and hold buffers, the clock tree and taps.
# Measured on the routed estimator, cells and taps over the synthesized standard-cell area.
set placement_growth 1.16

# pins
set pin_layer_vertical M5
set pin_pitch_north 0.096
set south_pins {}
set north_pins {
  scan_en scan_in scan_out
  reg_valid reg_write reg_addr reg_wdata reg_ack reg_rdata
  le_data le_valid el_data el_valid
  clk_core rst_n
  seq_valid seq_op seq_first seq_count seq_ready seq_done
}

# power grid
set grid_top_layer M6
set strap_width_m5 0.120
set strap_pitch_m5 5.400
set strap_width_m6 0.288
set strap_pitch_m6 5.400

# The support-list macros are 6.08 um wide, so one core strap crosses each and its drop read 1.3%. Straps at a
# fifth of the pitch over them share their current. Over the Gram macros they took the tracks of the paths from
# the Gram reads to the support-list writes, which then missed setup by 4 ps at sign-off.
set sram_dense_masters {fakeram_32x46}
set sram_strap_pitch_m5 1.080

# spare cells
set spare_radius 25
set spare_dense_radius 10
set spare_dense_patterns {u_regs.* u_control.command* u_control.*state* u_control.step* u_control.after*}
set metal_revision_pattern ""

# scan
set scan_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core}
set scan_sync_first_stage {}

# placement
set place_density 0.64
set min_routing_layer M2
set max_routing_layer M6

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 30
# Sign-off read an SRAM write-data hold path 6 ps under the flow's 10 ps margin, since the repair runs on global
# routes, and flat timing reads hold inside a partition a few ps worse again, so the partitions repair to 16 ps.
set hold_margin 16
