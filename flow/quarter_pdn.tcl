# Partition power grid

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
file mkdir $out

# Read the floorplan
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(SLOW_LIB)
read_db $env(STAGE_INPUT)

# Join the cells to the supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# Build met1 rails and vertical met4 straps, which are the supply pins
# The top level drops its met5 straps onto these met4 straps, so the partition has no met5.
define_pdn_grid -name core -pins $quarter_strap_layer
add_pdn_stripe -grid core -layer $quarter_rail_layer -width 0.48 -followpins
add_pdn_stripe -grid core -layer $quarter_strap_layer -width $quarter_strap_width \
    -pitch $quarter_strap_pitch -offset [expr {$quarter_strap_pitch / 4}] \
    -spacing [expr {$quarter_strap_pitch / 2 - $quarter_strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers [list $quarter_rail_layer $quarter_strap_layer]
pdngen

# Save the stage
write_db $out/pdn.odb
write_def $out/pdn.def
