# Top-level detailed routing

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR [stage_dir route]]
file mkdir $results_dir

read_scenes groute

# Route in detail only on clean global routes
set file [open [file join [file dirname $env(STAGE_INPUT)] groute.txt]]
set overflow [lindex [read $file] 1]
close $file
if {$overflow != 0} {
    error "route: the global routes overflow on $overflow gcell edges"
}

# Route in detail
file delete $results_dir/route_drc.rpt
detailed_route -output_drc $results_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Count the markers that the router left
set file [open $results_dir/route_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    error "route: $results_dir/route_drc.rpt holds no marker that this script can read"
}
puts "route: $violations violations"
set antennas [check_antennas -report_file $results_dir/antenna.rpt]
puts "route: $antennas antenna violations"

# Save the stage
file copy -force [file join [file dirname $env(STAGE_INPUT)] hold_cells.txt] $results_dir/hold_cells.txt
set file [open $results_dir/route.txt w]
puts $file "overflow $overflow\nviolations $violations\nantennas $antennas"
close $file
write_db $results_dir/route.odb
write_def $results_dir/route.def
