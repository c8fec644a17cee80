# Partition timing at one mode and corner

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
file mkdir $out

# Read the placed partition with one corner's library
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(CORNER_LIB)
read_db $env(STAGE_INPUT)
read_sdc $env(MODE_SDC)
source $platform_dir/setRC.tcl

# Report with ideal clocks and placement parasitics
estimate_parasitics -placement
set timing_dir $out
set timing_label $env(MODE)_$env(CORNER)
source $flow_dir/report_timing.tcl
