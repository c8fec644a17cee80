# Partition timing model at one corner

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
set corner $env(CORNER)
file mkdir $out

# Read the routed partition with this corner's library alone
# Several corners in one session would give every model the slow clock-to-output.
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(CORNER_LIB)
read_db $env(STAGE_INPUT)

# Extract the wires with this corner's rules
extract_parasitics -ext_model_file $env(RC_RULES_DIR)/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
write_spef $out/tsp_quarter_$corner.spef
read_spef $out/tsp_quarter_$corner.spef
file delete $out/tsp_quarter_$corner.spef

# Drop driving cells, derates, uncertainty and the mode's exceptions from the constraints
# The driver of the clock port would otherwise count in every arc of the model,
# and the top level applies its own derates and uncertainty to the model's arcs.
# The model serves both modes, so it keeps the scan ports' arcs, which the
# functional mode holds still or cuts.
set file [open $env(FUNC_SDC)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell|set_timing_derate|set_clock_uncertainty|set_case_analysis|set_false_path).*$} $text {} text
set file [open $out/tsp_quarter_$corner.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $out/tsp_quarter_$corner.sdc
set_propagated_clock [all_clocks]

# Write the model with the tree's delays and the extracted wires
write_timing_model -library_name tsp_quarter_$corner -cell_name tsp_quarter $out/tsp_quarter_$corner.lib
