# Partition placement

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
source $env(LAYOUT_HOOKS)
set out $env(STAGE_DIR)
file mkdir $out

# Read the scan stage
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(SLOW_LIB)
read_db $env(STAGE_INPUT)
read_sdc $env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $env(DONT_USE)
set_routing_layers -signal $quarter_min_layer-$quarter_max_layer

# Spread the cells once for the chain order
global_placement -density $place_density

# Stitch the chains by location
set chains {}
for {set chain 0} {$chain < $quarter_chains} {incr chain} {
    lappend chains $chain
}
scan_stitch [list clk $chains] $quarter_chain_limit $out/chains.txt

# Buffer the ports
buffer_ports -buffer_cell $port_buffer

# Place again, driven by timing
global_placement -timing_driven -density $place_density -skip_initial_place

# Repair slew and load, with the tree of the scan enable
estimate_parasitics -placement
repair_design {*}[repair_design_options]

# Legalize
detailed_placement
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set timing_dir $out
set timing_label place
source $flow_dir/report_timing.tcl

# Save the stage
write_db $out/place.odb
write_def $out/place.def
