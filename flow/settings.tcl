# floorplan
set core_utilization 0.56
set core_aspect_ratio 1.3
set fifo_column_x 630.0
set macro_gap 0.24
set channel_min_height 70.0
set frame_buffer_channel 130.0
set frame_output_width 70.0
set macro_halo_pins 8.0
set macro_halo_sides 4.0
set region_density_max 0.55

set tie_fanout 8

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set metal5_strap_width 2.0
set metal5_strap_pitch 40.0
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 150.0
set topmetal2_strap_width 4.0
set topmetal2_strap_pitch 150.0

# placement
set place_density 0.65

# scan
set scan_chains_core 6
