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

# Tie the constant outputs at their pins
# Synthesis drives every constant output through a buffer from one tie cell, and the placer left
# those buffers by the tie, up to 225 um from their pins. The timer gives a constant no slew, so
# no repair sees the wire. Each such port gets a tie cell of its own beside its pin instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tied 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
    set net [$port getNet]
    set driver NULL
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [$driver getInst]
    if {![string match *__buf_* [[$buffer getMaster] getName]]} continue
    set input_net [[$buffer findITerm A] getNet]
    set tie_pin NULL
    foreach pin [$input_net getITerms] {
        if {[$pin isOutputSignal] && [[$pin getInst] getMaster] eq [[ord::get_db] findMaster $tie_cell]} {
            set tie_pin $pin
        }
    }
    if {$tie_pin eq "NULL"} continue
    set level [[$tie_pin getMTerm] getName]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] tie_[string map {[ _ ] _} [$port getName]]]
    [$tie findITerm $level] connect $net
    $driver disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 5000)}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr tied
    if {[llength [$input_net getITerms]] == 1} {
        odb::dbInst_destroy [$tie_pin getInst]
        odb::dbNet_destroy $input_net
    }
}
puts "place: $tied constant outputs tied at their pins"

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
