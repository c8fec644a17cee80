# Partition abstract

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
file mkdir $out

# Read the placed partition
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_db $env(STAGE_INPUT)

# Write the abstract for the top level
write_abstract_lef -bloat_occupied_layers $out/tsp_quarter.lef
