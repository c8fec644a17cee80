# Flow settings

# Kit
set platform_dir $env(PLATFORM_DIR)
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set port_buffer sky130_fd_sc_hd__buf_4

# Threads
set_thread_count $env(THREADS)

# Floorplan of the partition
# The outline is 1.24 times as wide as it is tall, as the block's floorplan expects (about 620 x 500 um).
set quarter_utilization 60
set quarter_width_over_height 1.24
set quarter_core_margin 5.0
set quarter_pin_layers {met2 met3}

# Power grid of the partition
set quarter_rail_layer met1
set quarter_strap_layer met4
set quarter_strap_width 1.6
set quarter_strap_pitch 50.0

# Scan of the partition
set quarter_chains 10
set quarter_chain_limit 450

# Placement
set place_density 0.70

# Routing of the partition
set quarter_min_layer met1
set quarter_max_layer met4
