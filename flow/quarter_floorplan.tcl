# Partition floorplan

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
file mkdir $out

# Read the kit, the netlist and the constraints
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(SLOW_LIB)
read_verilog $env(NETLIST)
link_design tsp_quarter
read_sdc $env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $env(DONT_USE)

# Sum the cell area, with every flop at the size of its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {__(e?)df} [$master getName] {__s\1df} twin_name]} {
        set master [$db findMaster $twin_name]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Take the core frozen at RTL freeze, on whole sites and rows
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set sites $quarter_core_sites
set rows $quarter_core_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin_x [expr {ceil($quarter_core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($quarter_core_margin / $row_height) * $row_height}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $quarter_min_layer-$quarter_max_layer
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.3f with scan flops" \
    $width $height $core_width $core_height [expr {$cell_area / ($core_width * $core_height)}]]

# Put the clock tap in the middle of the north edge
place_pin -pin_name clk -layer met2 -location [list [expr {$width / 2}] $height] -force_to_die_boundary

# Put ghost group A on the north edge next to the east corner
# Each output sits beside the input of the same bit, so that the mirrored
# neighbor's input faces it across the channel.
set corner_gap 15.0
set met2_step 1.84
set met3_step 2.04
set ghost_bits [llength [get_ports {ghost_a_out[*]}]]
for {set bit 0} {$bit < $ghost_bits} {incr bit} {
    set x [expr {$width - $corner_gap - 2 * $bit * $met2_step}]
    place_pin -pin_name "ghost_a_out\[$bit\]" -layer met2 -location [list $x $height] -force_to_die_boundary
    place_pin -pin_name "ghost_a_in\[$bit\]" -layer met2 -location [list [expr {$x - $met2_step}] $height] -force_to_die_boundary
}

# Put ghost group B on the east edge next to the north corner
for {set bit 0} {$bit < $ghost_bits} {incr bit} {
    set y [expr {$height - $corner_gap - 2 * $bit * $met3_step}]
    place_pin -pin_name "ghost_b_out\[$bit\]" -layer met3 -location [list $width $y] -force_to_die_boundary
    place_pin -pin_name "ghost_b_in\[$bit\]" -layer met3 -location [list $width [expr {$y - $met3_step}]] -force_to_die_boundary
}

# Put each chain's scan pins under the middle of its stripe of the south edge
for {set chain 0} {$chain < $quarter_chains} {incr chain} {
    set x [expr {($chain + 0.5) * $width / $quarter_chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer met2 -location [list [expr {$x - $met2_step}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer met2 -location [list [expr {$x + $met2_step}] 0] -force_to_die_boundary
}

# Keep the candidates near the middle of the east edge
set middle [expr {$height / 2}]
set_io_pin_constraint -pin_names [get_ports {cand_valid cand_data[*]}] \
    -region right:[expr {$middle - 20}]-[expr {$middle + 20}]

# Keep votes, configuration, reset, quarter number and scan enable on the south edge
set_io_pin_constraint -pin_names [get_ports {vote_data[*] vote_start cfg_* rst_n quarter_id[*] scan_en}] \
    -region bottom:*

# Place the pins that are not fixed yet
place_pins -hor_layers met3 -ver_layers met2

# Insert the tap cells
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Save the stage
write_db $out/floorplan.odb
write_def $out/floorplan.def
