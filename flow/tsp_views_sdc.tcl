# Top-level constraints for the hand-off

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir views]]
set mode $env(MODE)
set corners $env(VIEW_CORNERS)
file mkdir $results_dir

# Read the cells and partition views of the other corners
# tsp_load.tcl has read the first corner. The SRAMs' typical views serve every corner.
if {[lindex $corners 0] ne $corner} {
    error "constraints: the first of VIEW_CORNERS must be the loaded corner $corner"
}
if {$quarter_lib eq ""} {
    error "constraints: no partition timing view at $corner"
}
set corner_libs [dict create $corner [concat $cell_lib $quarter_lib]]
foreach other [lrange $corners 1 end] {
    set other_libs [list $cell_lib_dir/sky130_fd_sc_hd__$other.lib $build_dir/quarter/views/tsp_quarter_$other.lib]
    foreach lib $other_libs {
        if {![file exists $lib]} {
            error "constraints: no library $lib"
        }
        read_liberty $lib
    }
    dict set corner_libs $other $other_libs
}

# Time every corner on its own extracted wires
read_db [setting STAGE_INPUT [stage_dir final]/tsp.odb]
source $platform_dir/setRC.tcl
foreach scene_corner $corners {
    read_spef -name $scene_corner $results_dir/tsp_$scene_corner.spef
    define_scene $scene_corner -liberty [concat [dict get $corner_libs $scene_corner] $macro_libs] -spef $scene_corner
}

# Resolve the mode's constraints behind the tree
# The port budgets take as reference the register nearest the mean clock arrival at all corners at once.
set ::clock_tree_built 1
read_sdc $env(MODE_SDC)
set_propagated_clock [all_clocks]
set sdc_file $results_dir/tsp_$mode.sdc
write_sdc $sdc_file.written

# Drop the library name from the driving cells
# The timer writes the first corner's library there, which a session at another corner does not hold.
set file [open $sdc_file.written]
set text [read $file]
close $file
set dropped [regsub -all {(\nset_driving_cell) -library \S+} $text {\1} text]
set file [open $sdc_file w]
puts -nonewline $file $text
close $file
file delete $sdc_file.written

# Report the reference pins of the port budgets
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict incr references $pin
}
puts "Constraints: $mode, $dropped driving cells without a library name, [dict size $references] reference pins"
dict for {pin count} $references {
    puts "Constraints: $mode reference $pin in $count port delays"
}
foreach scene_corner $corners {
    puts [format "Constraints: %s %s setup slack %.3f ns, hold slack %.3f ns" $mode $scene_corner \
        [sta::worst_slack -max -scene $scene_corner] [sta::worst_slack -min -scene $scene_corner]]
}
puts "Constraints: wrote $sdc_file"
