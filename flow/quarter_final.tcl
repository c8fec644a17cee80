# Partition final database

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $env(LAYOUT_HOOKS)
set out $env(STAGE_DIR)
file mkdir $out

# Read the routed partition
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(SLOW_LIB)
read_db $env(STAGE_INPUT)

# Check the macros
source [file join [file dirname [file normalize [info script]]] final_checks.tcl]
check_macros [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
check_placement -verbose

# Join every cell to the supplies, fillers and diodes too
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

# Check the supplies
check_supply_pins [ord::get_db_block]

# Check the wires and antennas once more
check_routed_wiring
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "final: $antennas antenna violations"

# Save the final database
# The DEF is written before any extraction, which drops the router's patches.
write_db $out/tsp_quarter.odb
write_def $out/tsp_quarter.def
write_verilog $out/tsp_quarter.v

# Sum the cell area by kind
set block [ord::get_db_block]
set counts [dict create CORE 0 CORE_WELLTAP 0 CORE_ANTENNACELL 0 CORE_SPACER 0]
set areas [dict create CORE 0.0 CORE_WELLTAP 0.0 CORE_ANTENNACELL 0.0 CORE_SPACER 0.0]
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
    [format "core area %.1f um2" $core_area] \
    [format "cell area %.1f um2 in %d cells, without taps, diodes and fillers" $cell_area [dict get $counts CORE]] \
    [format "utilization %.1f %%, with taps and diodes" [expr {100.0 * $used_area / $core_area}]] \
    [format "taps %d, diodes %d, fillers %d" [dict get $counts CORE_WELLTAP] [dict get $counts CORE_ANTENNACELL] \
        [dict get $counts CORE_SPACER]] \
    [format "hold cells %d, %.1f um2, %.2f %% of the cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]] \
    [format "antenna violations %d" $antennas]]
set file [open $out/layout.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines {
    puts "final: $line"
}
