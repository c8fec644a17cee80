# Routed partition timing at one mode and corner

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
set mode $env(MODE)
set corner $env(CORNER)
file mkdir $out

# Read the routed partition with this corner's library alone
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(CORNER_LIB)
read_db $env(STAGE_INPUT)

# Extract the wires with this corner's rules
# The functional run keeps the parasitics as the corner's hand-off SPEF.
set spef $out/tsp_quarter_${mode}_$corner.spef
if {$mode eq "func"} {
    set spef $out/tsp_quarter_$corner.spef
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
set timing_dir $out
set timing_label ${mode}_$corner
source $flow_dir/report_timing.tcl

# Report the tree in the functional mode
if {$mode eq "func"} {
    source $flow_dir/quarter_clock_report.tcl
}

# Report the limits on nets that case analysis holds still
# The timer gives them no slew, but sign-off checks them.
unset_case_analysis [all_inputs]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$timing_label.held_limits.rpt
