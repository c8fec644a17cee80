# Top-level timing ECO on the routed database

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR [stage_dir eco]]
file mkdir $results_dir

read_scenes route

# Time the routed wires with the slow corner's extraction rules
# Setup is repaired on them. Hold at the fast corner is judged afterwards on that corner's own rules.
set slow_rules $env(RC_RULES_DIR)/rules.openrcx.sky130A.[dict get $rc_rules ss_100C_1v60].calibre
extract_parasitics -ext_model_file $slow_rules
write_spef $results_dir/routed.spef
read_spef $results_dir/routed.spef
report_scenes routed $results_dir/routed.slack

# Repair the last setup misses, routing each round again
# Setup is aimed 20 ps past the limit, which the extraction of sign-off can take back.
set eco_setup_margin 0.02
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_routed_setup $eco_setup_margin $slow_rules

# Repair slew on the nets that the mode constraints hold still
# The timer gives a net under case analysis no slew, as the scan enable's tree, but sign-off holds
# it to the limits, so the ports are freed for one more round. The scan enable also feeds the
# top's clock gates, and a round without margin left two of its pins 10 ps over the limit.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [all_inputs]
}
repair_routed_limits $slow_rules {-slew_margin 10}
read_mode_constraints
extract_parasitics -ext_model_file $slow_rules
write_spef $results_dir/eco.spef
read_spef $results_dir/eco.spef
report_scenes eco $results_dir/eco.slack
file delete $results_dir/routed.spef $results_dir/eco.spef

# Check the routes and save the stage
file delete $results_dir/route_drc.rpt
set violations [mend_route_markers]
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $results_dir/antenna.rpt]
puts "eco: $antennas antenna violations"
file copy -force [file join [file dirname $env(STAGE_INPUT)] hold_cells.txt] $results_dir/hold_cells.txt
set file [open [file join [file dirname $env(STAGE_INPUT)] route.txt]]
set overflow [lindex [read $file] 1]
close $file
set file [open $results_dir/route.txt w]
puts $file "overflow $overflow\nviolations $violations\nantennas $antennas"
close $file
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
