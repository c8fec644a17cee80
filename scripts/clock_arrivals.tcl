# Clock arrivals of the top's flops

# Write the rising clock arrival of every flop of the top at the slow corner, with its place, on the
# extracted wires of a routed database or the placement estimate of an earlier stage.
source [file join [file dirname [file normalize [info script]]] .. flow tsp_load.tcl]
read_db $env(ARRIVALS_DB)
source $platform_dir/setRC.tcl
if {[setting ARRIVALS_ROUTED 1]} {
    extract_parasitics -ext_model_file $env(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
    write_spef $env(ARRIVALS_OUT).spef
    read_spef $env(ARRIVALS_OUT).spef
    file delete $env(ARRIVALS_OUT).spef
} else {
    set_routing_layers -signal met1-$top_max_layer -clock met3-$top_max_layer
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# List the flops, clock gates left out
set out [open $env(ARRIVALS_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *sdlclkp* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    puts $out [format "%.3f %d %d %s" [get_property [get_pins $name/CLK] arrival_max_rise] \
        [expr {$x / 1000}] [expr {$y / 1000}] $name]
    incr count
}
close $out
puts "clock arrivals: $count flops written to $env(ARRIVALS_OUT)"
