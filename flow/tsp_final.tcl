# Top-level final database

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR [stage_dir final]]
file mkdir $results_dir

read_stage eco
set block [ord::get_db_block]

# Check the macros
source [file join [file dirname [file normalize [info script]]] final_checks.tcl]
check_macros [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
check_placement -verbose

# Join every cell to the supplies, fillers and diodes too
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -pin_pattern {^(vccd1|VPWR)$}
add_global_connection -net VSS -pin_pattern {^(vssd1|VGND)$}
global_connect

# Check the supplies
check_supply_pins [ord::get_db_block]

# Check the wires and antennas once more
check_routed_wiring
set antennas [check_antennas -report_file $results_dir/antenna.rpt]
puts "final: $antennas antenna violations"

# Give the reserved tracks back
source $flow_dir/tsp_reserve.tcl
release_routing $block

# Save the final database
# The DEF is written before any extraction, which drops the router's patches.
write_db $results_dir/tsp.odb
write_def $results_dir/tsp.def
write_verilog $results_dir/tsp.v

# Sum the cell area by kind
set counts [dict create CORE 0 CORE_WELLTAP 0 CORE_ANTENNACELL 0 CORE_SPACER 0 BLOCK 0]
set areas [dict create CORE 0.0 CORE_WELLTAP 0.0 CORE_ANTENNACELL 0.0 CORE_SPACER 0.0 BLOCK 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getType]
    if {![dict exists $counts $kind]} {
        error "final: [$inst getName] is a cell of kind $kind"
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
set free_area [expr {$core_area - [dict get $areas BLOCK]}]
set cell_area [dict get $areas CORE]
set used_area [expr {$cell_area + [dict get $areas CORE_WELLTAP] + [dict get $areas CORE_ANTENNACELL]}]

# Count the hold cells of the tree and routing stages
set hold_count 0
set hold_area 0.0
set file [open [file join [file dirname $env(STAGE_INPUT)] hold_cells.txt]]
foreach line [split [string trim [read $file]] \n] {
    lassign $line stage count area
    incr hold_count $count
    set hold_area [expr {$hold_area + $area}]
}
close $file

# Write the layout figures
set lines [list \
    [format "core area %.1f um2, %.1f um2 outside the macros" $core_area $free_area] \
    [format "cell area %.1f um2 in %d cells, without taps, diodes and fillers" $cell_area [dict get $counts CORE]] \
    [format "utilization %.1f %%, with taps and diodes, of the core outside the macros" [expr {100.0 * $used_area / $free_area}]] \
    [format "taps %d, diodes %d, fillers %d, macros %d" [dict get $counts CORE_WELLTAP] [dict get $counts CORE_ANTENNACELL] \
        [dict get $counts CORE_SPACER] [dict get $counts BLOCK]] \
    [format "hold cells %d, %.1f um2, %.2f %% of the cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]] \
    [format "antenna violations %d" $antennas]]
set file [open $results_dir/layout.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines {
    puts "final: $line"
}
