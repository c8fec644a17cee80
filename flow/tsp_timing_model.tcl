# Top-level timing model at one corner

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir views]]
file mkdir $results_dir

# Read the final top with this corner's libraries alone
# Several corners in one session would give every model the slow clock-to-output.
read_db [setting STAGE_INPUT [stage_dir final]/tsp.odb]
source $platform_dir/setRC.tcl

# Extract the wires with this corner's rules
# They are kept as the corner's hand-off SPEF.
extract_parasitics -ext_model_file $env(RC_RULES_DIR)/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
write_spef $results_dir/tsp_$corner.spef
read_spef $results_dir/tsp_$corner.spef

# Drop driving cells, derates, uncertainty and the mode's exceptions from the constraints
# The driver of the clock port would otherwise count in every arc of the model.
set file [open $sdc_file]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell|set_timing_derate|set_clock_uncertainty|set_case_analysis|set_false_path).*$} $text {} text
set file [open $results_dir/tsp_model_$corner.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $results_dir/tsp_model_$corner.sdc
set_propagated_clock [all_clocks]
file delete $results_dir/tsp_model_$corner.sdc

# Write the model with the trees' delays and the extracted wires
write_timing_model -library_name tsp_$corner -cell_name tsp $results_dir/tsp_$corner.lib
