# Routed top timing at one mode and corner

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir final]]
set mode $env(MODE)

# Read the final top with this corner's libraries alone
read_db [setting STAGE_INPUT [stage_dir final]/tsp.odb]
source $platform_dir/setRC.tcl

# Extract the wires with this corner's rules
# The functional run keeps the parasitics as the corner's hand-off SPEF.
set spef $results_dir/tsp_${mode}_$corner.spef
if {$mode eq "func"} {
    set spef $results_dir/tsp_$corner.spef
}
extract_parasitics -ext_model_file $env(RC_RULES_DIR)/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
write_spef $spef
read_spef $spef
if {$mode ne "func"} {
    file delete $spef
}

# Read the mode's constraints behind the tree
set ::clock_tree_built 1
read_sdc $env(MODE_SDC)
set_propagated_clock [all_clocks]

# Report slack, limits and area
set timing_dir $results_dir
set timing_label ${mode}_$corner
source $flow_dir/report_timing.tcl

# Report the taps and ghost paths in the functional mode
if {$mode eq "func"} {
    source $flow_dir/tsp_clock_report.tcl
}

# Report the limits on nets that case analysis holds still
unset_case_analysis [all_inputs]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/$timing_label.held_limits.rpt
