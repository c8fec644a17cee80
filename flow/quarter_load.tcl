# Partition in both modes at two corners

source $env(LAYOUT_HOOKS)

# Read the kit and the stage
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_liberty $env(SLOW_LIB)
read_liberty $env(FAST_LIB)
read_db $env(STAGE_INPUT)

# Time each mode at the slow and the fast corner
set slow_library [file rootname [file tail $env(SLOW_LIB)]]
set fast_library [file rootname [file tail $env(FAST_LIB)]]
set scenes {}
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_library
    define_scene ${mode}_fast -mode $mode -liberty $fast_library
    lappend scenes ${mode}_slow ${mode}_fast
}

# Set wire values, cells and layers
source $platform_dir/setRC.tcl
set_dont_use $env(DONT_USE)
set_routing_layers -signal $quarter_min_layer-$quarter_max_layer \
    -clock $quarter_clock_min_layer-$quarter_max_layer

# Read each mode's constraints
# Behind a tree the port budgets count from its mean arrival at both corners,
# so the scenes and the wire estimates must stand before the constraints are read.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
}
read_sdc -mode func $env(FUNC_SDC)
read_sdc -mode shift $env(SHIFT_SDC)

# Print and keep the worst slack of every scene
proc report_scenes {label file} {
    set out [open $file w]
    puts $out [format "%-12s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene $::scenes {
        set line [format "%-12s %9.3f %9.3f %9.3f %9.3f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        puts $out $line
        puts "$label: $line"
    }
    close $out
}

# Return the names of all instances
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Return the count and area of the core cells that are not among the names given
proc new_cells {names} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [dict exists $names [$inst getName]]} continue
        incr count
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return [list $count $area]
}

# Repair slew and load on nets that case analysis holds still
# The timer gives such nets, as the scan enable tree, no slew at all, but
# sign-off holds them to the limits, so the repair runs with the ports free.
proc repair_held_nets {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [all_inputs]
    }
    repair_design {*}[repair_design_options]
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
}
