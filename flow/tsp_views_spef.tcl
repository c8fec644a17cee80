# Partition parasitics for the top's hand-off

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set corner $env(CORNER)
set spef_file $env(SPEF_FILE)
file mkdir [file dirname $spef_file]

# Read the routed partition
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_db $env(STAGE_INPUT)

# Extract the wires with this corner's rules, as the partition's own timing does
extract_parasitics -ext_model_file $env(RC_RULES_DIR)/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
write_spef $spef_file
puts "Parasitics: wrote $spef_file at $corner"
