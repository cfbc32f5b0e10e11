# Top settings

# floorplan
set core_margin 1.080
set macro_halo 2.0
set strip_height 25.0
set snapshot_macro fakeram_256x128
set snapshot_columns_x {6.048 26.784}
set snapshot_y 30.240
set partition_row_y 30.240
set partition_row_start_x 50.112
set partition_channel 6.0
set north_channel 10.800
set outline_aspect 1.70
set outline_aspect_tolerance 0.02
set die_min_width 340.0
set tap_distance 25

# pins
set frontend_pin_layer M7
set frontend_track_offset 0.016
set frontend_track_pitch 0.064
set frontend_pin_step 6
set frontend_groups {
  fe_ref 312
  fe_rx 1562
  clk_core 2812
  fe_res 3125
}
set frontend_groups_eco {
  fe_ref 312
  fe_rx 1562
  clk_core 2812
  fe_res 4375
}
set eco_residual_chain_order {3 2 1 0}
set west_pin_pitch 0.768
set west_config_layer M6
set west_config_y 120.000
set west_config_pins {
  cfg_clk cfg_rst_n cfg_in_data cfg_in_valid cfg_in_ready
  cfg_out_data cfg_out_valid cfg_out_ready
}
set west_scan_layer M4
set west_scan_y 40.032
set west_scan_pins {core_rst_n scan_en scan_in scan_out}

# power grid
set grid_top_layer M7
set strap_width_m5 0.120
set strap_pitch_m5 5.400
set strap_width_m6 0.288
set strap_pitch_m6 5.400
set strap_width_m7 0.544
set strap_pitch_m7 10.880
set partition_grid_halo 0.5

# spare cells
# The top's registers are spread along the strip and the channels of a wide die, so its radius is wider, which its
# setup slack of over 150 ps allows.
set spare_radius 70
set spare_dense_radius 30
# The placement stage's timing-driven placement took sequencer registers from one channel to another, 80 um from
# where a plain rough placement had put them, so the spare stage places the same way.
set spare_placement_timing_driven 1
set spare_dense_patterns {u_regs.* u_config.* u_sequencer.*}
set metal_revision_pattern {u_regs.g_metal*}
# The top's port registers must stay within 30 ps of their mean clock arrival, so its spare flops join no cluster
# of the tree and are hung on their nearest leaves after it is built.
set spare_flops_on_leaves 1
# A spare flop farther than this from every flop of its clock gets a leaf buffer of its own.
set spare_clock_reach 20

# scan
set scan_chains {20 clk_core 21 clk_core 22 clk_core 23 cfg_clk}
set scan_sync_first_stage {*.meta*}

# placement
# Every port keeps its buffer through repair, the reset inputs too.
set asynchronous_inputs {core_rst_n cfg_rst_n}
set keep_port_buffers 1
set place_density 0.55
set min_routing_layer M2
set max_routing_layer M7

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 30
set hold_margin 10
# The port registers must lie within 30 ps of their mean clock arrival. The timing ECO measures them on the extracted
# layout and, while they lie more than this distance from their mean, delays the tree buffers whose port registers
# begin more than twice it before the latest one. The first round counts 33 ps a buffer, what a BUFx4 ahead of a
# leaf buffer gave at the slow corner, and later rounds the delay that the last round's buffers gave.
set port_register_distance 20
set port_register_buffer_delay 33
set port_register_rounds 3

# timing ECO
# Sign-off read a scan input 7.8 ps worse than the flow's extraction, so the routed top is repaired to 20 ps.
set eco_setup_margin 20
# Sign-off's extraction puts the snapshot macros' gated clocks about 20 ps later than the flow's, which took a write
# data hold path to -3.4 ps at FF, so the ECO repairs hold at the macros with 20 ps more uncertainty.
set eco_macro_hold_uncertainty 28
