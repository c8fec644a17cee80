# Read-back of the top's hand-off views

# Read the settings
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views check: $name is not set"
    }
    return $::env($name)
}
set step [required VIEWS_STEP]
set label [required VIEWS_LABEL]
set out [required VIEWS_OUT]
set top [required VIEWS_TOP]
set netlist [required VIEWS_NETLIST]
set libs [concat [required VIEWS_CELL_LIB] [required VIEWS_MACRO_LIBS]]
file mkdir $out
set_thread_count [required THREADS]
puts "views check: $label, step $step"

# Check the inputs
set inputs [concat $netlist $libs]
if {$step eq "sdc"} {
    set sdc_file [required VIEWS_SDC]
    set spef_file [required VIEWS_SPEF]
    set block_netlist [required VIEWS_BLOCK_NETLIST]
    set block_spef [required VIEWS_BLOCK_SPEF]
    lappend inputs $sdc_file $spef_file $block_netlist $block_spef
} elseif {$step eq "design"} {
    set spef_file [required VIEWS_SPEF]
    lappend inputs $spef_file
} elseif {$step eq "model"} {
    set model_file [required VIEWS_MODEL]
    lappend inputs $model_file
} else {
    error "views check: unknown step $step"
}
foreach file $inputs {
    if {![file readable $file]} {
        error "views check: $file is missing"
    }
}

# Read the libraries of one corner
foreach lib $libs {
    read_liberty $lib
}

# Return the port declarations of a module in a netlist, as {direction range name}
proc port_declarations {file module} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first "module $module " $text]
    if {$start < 0} {
        set start [string first "module $module(" $text]
    }
    if {$start < 0} {
        error "views check: no module $module in $file"
    }
    set end [string first "endmodule" $text $start]
    set ports {}
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        }
    }
    if {[llength $ports] == 0} {
        error "views check: no ports found for $module in $file"
    }
    return $ports
}

# Write a netlist that holds the model as its only instance
proc write_wrapper {file module cell ports} {
    set stream [open $file w]
    puts $stream "module $module ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $stream "  $direction $range $name;"
    }
    set connections [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}]
    puts $stream "  $cell u_model ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
}

# Link the design of the step
if {$step eq "model"} {
    read_liberty $model_file
    set wrapper $out/$label.wrapper.v
    write_wrapper $wrapper ${top}_model $top [port_declarations $netlist $top]
    read_verilog $wrapper
    link_design ${top}_model
    if {[get_property [get_cells u_model] ref_name] ne $top} {
        error "views check: the wrapper's instance is not the model cell $top"
    }
} elseif {$step eq "design"} {
    read_verilog $netlist
    link_design $top
    read_spef $spef_file
} else {
    read_verilog $netlist
    read_verilog $block_netlist
    link_design $top
    set block [required VIEWS_BLOCK]
    set instances [lsort [lmap cell [get_cells *] {
        if {[get_property $cell ref_name] ne $block} continue
        get_full_name $cell
    }]]
    if {[llength $instances] == 0} {
        error "views check: no instance of $block in $top"
    }
    puts "views check: reading the SPEF of $top and of $block under $instances"
    read_spef $spef_file
    foreach instance $instances {
        read_spef -path $instance $block_spef
    }
}

# Read the constraints and report the worst slack
if {$step eq "sdc"} {
    puts "views check: reading $sdc_file"
    read_sdc $sdc_file
    puts "views check: read $sdc_file"
    puts [format "views check: %s setup slack %.3f ns, hold slack %.3f ns" $label \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    puts "views check: $label done"
    exit 0
}

# Set the probe constraints on the ports to compare
# Both sides get the same clocks, zero port delays, no input slew and the same load,
# so the model's arcs and the routed paths meet on equal terms.
set groups [required VIEWS_PORT_GROUPS]
set load [required VIEWS_LOAD]
set probe_period 100.0
dict for {clock patterns} $groups {
    create_clock -name $clock -period $probe_period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set table {}
dict for {clock patterns} $groups {
    set ports [get_ports $patterns]
    if {[llength $ports] != [llength [lsort -unique [lmap port $ports {get_full_name $port}]]]} {
        error "views check: a port is named twice in the group of $clock"
    }
    foreach port $ports {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set_input_delay 0.0 -clock $clock $port
            lappend table [list $name $clock input]
        } elseif {$direction eq "output"} {
            set_output_delay 0.0 -clock $clock $port
            set_load $load $port
            lappend table [list $name $clock output]
        } else {
            error "views check: $name is neither an input nor an output"
        }
    }
}

# Return the worst slack of the paths from or to a port at one clock, or none
proc port_slack {name clock direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path_end [find_timing_paths $side [get_ports $name] -path_delay $delay -group_path_count 1] {
        if {[get_name [get_property $path_end endpoint_clock]] ne $clock} {
            continue
        }
        set slack [get_property $path_end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Write the setup and hold slack of every port
set stream [open $out/$label.txt w]
set missing 0
foreach row $table {
    lassign $row name clock direction
    foreach check {setup hold} delay {max min} {
        set slack [port_slack $name $clock $direction $delay]
        if {$slack eq "none"} {
            incr missing
            puts $stream "$name $clock $check none"
        } else {
            puts $stream [format "%s %s %s %.4f" $name $clock $check $slack]
        }
    }
}
close $stream
puts "views check: $label, [llength $table] ports, $missing checks without a path, table in $out/$label.txt"
puts "views check: $label done"
