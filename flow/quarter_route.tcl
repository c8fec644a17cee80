# Partition routing

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
file mkdir $out
set ::clock_tree_built 1
source $flow_dir/quarter_load.tcl

# Keep tie cells off their neighbours
set_placement_padding -masters $tie_cell -left 1 -right 1

# Route globally on met1 to met4, on the tracks
set_global_routing_layer_adjustment $quarter_min_layer-$quarter_max_layer $route_adjustment
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose {*}[global_route_options]

# Repair timing on the global routes
estimate_parasitics -global_routing
report_scenes global $out/global.slack
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
lassign [new_cells $before] hold_count hold_area
repair_held_nets
detailed_placement
global_route -end_incremental
puts [format "route: %d hold cells, %.1f um2" $hold_count $hold_area]

# Count the edges that the global routes overflow
# The router writes its congestion report only where edges overflow.
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set file [open $out/congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
}
puts "route: $overflow gcell edges overflow"

# Count the hold cells of this stage beside those of the tree
file copy -force [file join [file dirname $env(STAGE_INPUT)] hold_cells.txt] $out/hold_cells.txt
set file [open $out/hold_cells.txt a]
puts $file [format "route %d %.1f" $hold_count $hold_area]
close $file

# Repair antennas on the global routes
estimate_parasitics -global_routing
report_scenes repaired $out/repaired.slack
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose

# Route in detail
file delete $out/route_drc.rpt
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1

# Count the markers that the router left
set file [open $out/route_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    error "route: $out/route_drc.rpt holds no marker that this script can read"
}
puts "route: $violations violations"
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "route: $antennas antenna violations"
set file [open $out/route.txt w]
puts $file "overflow $overflow\nviolations $violations\nantennas $antennas"
close $file

# Save the stage
write_db $out/route.odb
write_def $out/route.def
