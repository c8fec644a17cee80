# Partition scan flip-flops

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
set out $env(STAGE_DIR)
file mkdir $out

# Read the power grid stage
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(SLOW_LIB)
read_db $env(STAGE_INPUT)

# Swap the flip-flops for scan flip-flops
scan_swap scan_en
global_connect

# Save the stage
write_db $out/scan.odb
write_def $out/scan.def
