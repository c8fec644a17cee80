# Partition timing model at one corner

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
set corner $env(CORNER)
file mkdir $out

# Read the placed partition with this corner's library alone
# Several corners in one session would give every model the slow clock-to-output.
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(CORNER_LIB)
read_db $env(STAGE_INPUT)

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
read_sdc $out/tsp_quarter_$corner.sdc
source $platform_dir/setRC.tcl

# Write the model from placement parasitics
estimate_parasitics -placement
write_timing_model -library_name tsp_quarter_$corner -cell_name tsp_quarter $out/tsp_quarter_$corner.lib
