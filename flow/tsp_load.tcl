# Top-level libraries

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Kit and thread settings of both levels
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set ::env(THREADS) [setting THREADS 4]
source $flow_dir/settings.tcl

set build_dir [setting BUILD_DIR $repo_dir/build]

proc stage_dir {name} {
    return $::build_dir/tsp/$name
}

set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set road_map_cell sky130_sram_2kbyte_1rw1r_32x512_8
set hit_buffer_cell sky130_sram_1kbyte_1rw1r_32x256_8
set quarter_cell tsp_quarter

# Read technology, cells and macros
read_lef [setting TECH_LEF $platform_dir/lef/sky130_fd_sc_hd.tlef]
read_lef [setting SC_LEF $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
# Copy the SRAM abstracts with a gate area on every input
# Their LEFs carry no antenna values, so antenna repair would not see the gates behind those pins.
set lef_dir $build_dir/tsp/lef
file mkdir $lef_dir
foreach cell [list $road_map_cell $hit_buffer_cell] {
    set in [open $sram_dir/lef/$cell.lef]
    set text [read $in]
    close $in
    regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
    set copy_lef $lef_dir/$cell.lef
    set out [open $copy_lef.new w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy_lef.new $copy_lef
    read_lef $copy_lef
}
foreach lef [setting ADDITIONAL_LEFS $build_dir/quarter/views/tsp_quarter.lef] {
    read_lef $lef
}

# Copy the SRAM views without their pin slew limit
# Their 0.04 ns limit on address and mask pins is met by no cell and stops repair at the slow corner.
# The constraints set a max transition on those pins instead.
set lib_dir $build_dir/tsp/lib
file mkdir $lib_dir
foreach cell [list $road_map_cell $hit_buffer_cell] {
    set source_lib $sram_dir/lib/${cell}_TT_1p8V_25C.lib
    set copy_lib $lib_dir/${cell}_TT_1p8V_25C.lib
    if {![file exists $copy_lib] || [file mtime $copy_lib] < [file mtime $source_lib]} {
        set in [open $source_lib]
        set text [read $in]
        close $in
        regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
        set out [open $copy_lib w]
        puts -nonewline $out $text
        close $out
    }
    lappend macro_libs $copy_lib
}

# Read one corner
# Each session reads a single corner, so a fast view never takes a slow clock-to-output.
set corner [setting CORNER ss_100C_1v60]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {$corner eq "ss_100C_1v60"} {
    set cell_lib [setting SLOW_LIB $cell_lib_dir/sky130_fd_sc_hd__$corner.lib]
} else {
    set cell_lib [setting CORNER_LIB $cell_lib_dir/sky130_fd_sc_hd__$corner.lib]
}
set quarter_lib [setting ADDITIONAL_LIBS $build_dir/quarter/views/tsp_quarter_$corner.lib]
if {![file exists $quarter_lib]} {
    puts "Libraries: no partition timing view $quarter_lib, so paths through the partitions are not timed"
    set quarter_lib ""
}
foreach lib [concat $cell_lib $macro_libs $quarter_lib] {
    read_liberty $lib
}

set sdc_file [setting FUNC_SDC $repo_dir/constraints/tsp_func.sdc]
set dont_use [setting DONT_USE ""]

# Read the previous stage
proc read_stage {name} {
    read_db [setting STAGE_INPUT [stage_dir $name]/$name.odb]
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    if {$::dont_use ne ""} {
        set_dont_use $::dont_use
    }
    set_routing_layers -signal met1-$::top_max_layer
}

# Read the stage for repair in both modes at the slow and the fast corner
# Hold is repaired at the fast corner, so its cells and partition view are read beside the slow ones.
# The SRAMs' typical view serves both corners, with the derates of the constraints.
proc read_scenes {name} {
    global cell_lib_dir quarter_lib macro_libs cell_lib
    set fast_corner [setting FAST_CORNER ff_n40C_1v95]
    set fast_cell_lib [setting FAST_LIB $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib]
    set fast_quarter_lib [file join [file dirname $quarter_lib] tsp_quarter_$fast_corner.lib]
    foreach lib [list $fast_cell_lib $fast_quarter_lib] {
        if {![file exists $lib]} {
            error "no fast-corner library $lib"
        }
        read_liberty $lib
    }
    read_db [setting STAGE_INPUT [stage_dir $name]/$name.odb]
    set ::scenes {}
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty [concat $cell_lib $macro_libs $quarter_lib]
        define_scene ${mode}_fast -mode $mode -liberty [concat $fast_cell_lib $macro_libs $fast_quarter_lib]
        lappend ::scenes ${mode}_slow ${mode}_fast
    }
    source $::platform_dir/setRC.tcl
    if {$::dont_use ne ""} {
        set_dont_use $::dont_use
    }
    set_routing_layers -signal met1-$::top_max_layer -clock met3-$::top_max_layer
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_mode_constraints
}

# Read each mode's constraints behind the tree
# The port budgets count from the tree's mean arrival, so the wire estimates must stand first.
proc read_mode_constraints {} {
    read_sdc -mode func [setting FUNC_SDC $::repo_dir/constraints/tsp_func.sdc]
    read_sdc -mode shift [setting SHIFT_SDC $::repo_dir/constraints/tsp_shift.sdc]
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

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
# The timer gives such nets, as the scan enable tree, no slew at all, but sign-off holds them to the limits.
# A margin is kept, since the ECO stage's round for these nets times them with the scan enable free
# and may undo itself for the slack that this costs.
proc repair_held_nets {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [all_inputs]
    }
    repair_design {*}[repair_design_options] -slew_margin 20
    read_mode_constraints
}

# Count the overflowing gcell edges in a congestion report
# The router writes the report only where edges overflow, and a missing report counts as none.
proc overflow_edges {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set file [open $report_file]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
