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
# The core is frozen at its size of RTL freeze, 1343 sites by 183 rows (617.78 x 497.76 um), which 60%
# utilization of release 1.0's cells at a width over height of 1.24 gave, so the outline stays 627.90 x 508.64 um.
set quarter_core_sites 1343
set quarter_core_rows 183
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

# Clock tree of the partition
# The skew bound keeps every port register well inside the 2% of the period
# that the port budgets allow it off the mean arrival.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set quarter_clock_max_skew 0.10

# Timing repair after the tree
set setup_margin 0.05
set hold_margin 0.08
set tie_cell sky130_fd_sc_hd__conb_1

# Routing of the partition
set quarter_min_layer met1
set quarter_max_layer met4
set quarter_clock_min_layer met3
# Global routing keeps the full capacity of every layer. At this utilization a
# cut of 0.1 on each layer already left edges over capacity, and detailed
# routing takes under a minute without one.
set route_adjustment 0.0
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Extraction rules by corner, as sign-off reads them
set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Floorplan of the top
set top_pin_layers {met2 met3}

# Placement and scan of the top
# The top's logic covers under a fifth of the free core, so a lower density keeps it near its macros.
set top_place_density 0.55
set top_chains 16
set top_chain_limit 450

# Routing of the top
set top_max_layer met5
# Global routing keeps the full capacity of every layer, as in the partition. A reserve of 0.1
# overflowed 384 edges around the west stack's corner by the keep-out, where 0.0 left none.
set top_route_adjustment 0.0
