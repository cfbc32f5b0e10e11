# Lane settings

# floorplan
set core_utilization 50
set core_margin 1.080
set macro_halo 2.0
set west_macros {fakeram_256x64 fakeram_256x128}
set east_macro fakeram7_256x32
set tap_distance 25

# Cell area grows from synthesis to routing by scan flops, repair and hold buffers, the clock tree and taps.
# Measured on the routed lane, cells and taps over the synthesized standard-cell area.
set placement_growth 1.18

# pins
set pin_layer_vertical M5
set pin_pitch_south 0.144
set pin_pitch_north 0.144
set south_pins {
  live_ref_data live_ref_valid live_rx_data live_rx_valid live_mark
  clk_core rst_n
  res_data res_valid
  bc_data bc_valid bc_pos bc_first bc_last bc_op
}
set north_pins {
  scan_en scan_in scan_out
  reg_valid reg_write reg_addr reg_wdata reg_ack reg_rdata
  el_data el_valid le_data le_valid
}

# power grid
set grid_top_layer M6
set strap_width_m5 0.120
set strap_pitch_m5 5.400
set strap_width_m6 0.288
set strap_pitch_m6 5.400

# spare cells
set spare_radius 25
set spare_dense_radius 10
set spare_dense_patterns {u_regs.*}
set metal_revision_pattern ""

# scan
set scan_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core}
set scan_sync_first_stage {}

# placement
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M6

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 30
# Sign-off read an SRAM write-data hold path 6 ps under the flow's 10 ps margin, since the repair runs on global
# routes, and flat timing reads hold inside a partition a few ps worse again, so the partitions repair to 16 ps.
set hold_margin 16
