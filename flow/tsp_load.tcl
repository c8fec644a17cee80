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
foreach cell [list $road_map_cell $hit_buffer_cell] {
    read_lef $sram_dir/lef/$cell.lef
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
