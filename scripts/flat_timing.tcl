# Flat timing across the hierarchy

# Read the settings
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}
set mode [required FLAT_MODE]
set corner [required FLAT_CORNER]
set out [required FLAT_OUT]
set sdc_file [required FLAT_SDC]
set cell_lib [required FLAT_CELL_LIB]
set quarter_netlist [required FLAT_QUARTER_NETLIST]
set quarter_spef [required FLAT_QUARTER_SPEF]
set hierarchy [required FLAT_HIERARCHY]
set main_clock clk
set label ${mode}_$corner
set_thread_count [required THREADS]
file mkdir $out
file delete $out/$label.summary $out/$label.port_figures $out/$label.port_paths.rpt $out/$label.port_slack

# Check the inputs
# FLAT_TEST_RUN lets a test link a top that is not routed, with no SPEF or an
# estimated one. Such a run reports its figures and always fails.
set inputs [list $sdc_file $cell_lib $quarter_netlist $quarter_spef]
set test_run [expr {[info exists env(FLAT_TEST_RUN)] && $env(FLAT_TEST_RUN) eq "1"}]
if {$hierarchy} {
    set top_netlist [required FLAT_TOP_NETLIST]
    set top_spef [required FLAT_TOP_SPEF]
    lappend inputs $top_netlist
    if {!$test_run} {
        lappend inputs $top_spef
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        error "flat timing: $file is missing"
    }
}

# Copy the SRAM views without their pin slew limit
# Their 0.04 ns limit on address and mask pins is met by no cell, and the
# constraints hold those pins to 0.5 ns instead, as in the layout flow.
set macro_libs {}
if {$hierarchy} {
    set lib_dir [file join [file dirname $out] lib]
    file mkdir $lib_dir
    foreach source_lib [required FLAT_SRAM_LIBS] {
        set in [open $source_lib]
        set text [read $in]
        close $in
        set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
        if {$removed == 0} {
            error "flat timing: no 0.04 ns pin limit found in $source_lib"
        }
        set copy_lib $lib_dir/[file tail $source_lib]
        set temporary [open $copy_lib.$label w]
        puts -nonewline $temporary $text
        close $temporary
        file rename -force $copy_lib.$label $copy_lib
        lappend macro_libs $copy_lib
    }
}

# Read the cells of this corner alone
# The SRAMs have a typical view only, which the constraints derate.
foreach lib [concat $cell_lib $macro_libs] {
    read_liberty $lib
}

# Link the netlists with their hierarchy
if {$hierarchy} {
    read_verilog $top_netlist
    read_verilog $quarter_netlist
    link_design -hier tsp
} else {
    read_verilog $quarter_netlist
    link_design -hier tsp_quarter
}

# Read the extracted wires of each level
set partitions {}
if {$hierarchy} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "tsp_quarter"} {
            lappend partitions [get_full_name $cell]
        }
    }
    set partitions [lsort $partitions]
    if {[llength $partitions] != 4} {
        error "flat timing: [llength $partitions] partition instances found, not 4"
    }
    if {[file readable $top_spef]} {
        read_spef $top_spef
    } else {
        puts "flat timing: test run without $top_spef, so the top's nets have no parasitics"
    }
    foreach partition $partitions {
        read_spef -path $partition $quarter_spef
    }
} else {
    read_spef $quarter_spef
}

# Read the mode's constraints behind the trees
# The port budgets count from the mean register arrival, which the constraints measure on the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find a pin, or a port of the same name
proc pin_or_port {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "flat timing: no pin or port $name"
    }
    return $object
}

# Check that every timed driver has its wires
# Dangling outputs (a tie cell's unused side, an antenna load's output) and
# nets that the timer holds constant (tie nets) have no delay to compute.
report_parasitic_annotation -report_unannotated > $out/$label.annotation.rpt
set annotation [open $out/$label.annotation.rpt]
set missing {}
set kind ""
while {[gets $annotation line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count kind]} {
        dict set missing $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        set driver [pin_or_port $name]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
            continue
        }
        if {[get_property $driver arrival_max_rise] eq "-INF" && [get_property $driver arrival_max_fall] eq "-INF"} {
            continue
        }
        dict lappend missing $kind $name
    } elseif {[string trim $line] ne ""} {
        error "flat timing: unparsed line in $out/$label.annotation.rpt: $line"
    }
}
close $annotation
foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $missing $kind]} {
        error "flat timing: no count of $kind drivers in $out/$label.annotation.rpt"
    }
}
set unannotated [dict get $missing unannotated]
set partial [dict get $missing {partially unannotated}]
puts "flat timing: $label, [llength $unannotated] timed drivers without parasitics, [llength $partial] only in part"
if {([llength $unannotated] > 0 || [llength $partial] > 0) && !$test_run} {
    error "flat timing: drivers without parasitics ([lrange $unannotated 0 2]) or only in part ([lrange $partial 0 2]), see $out/$label.annotation.rpt"
}

# Take the worst slack and total negative slack
set figures {}
dict set figures setup_wns [format %.3f [sta::worst_slack -max]]
dict set figures setup_tns [format %.3f [sta::total_negative_slack -max]]
dict set figures hold_wns [format %.3f [sta::worst_slack -min]]
dict set figures hold_tns [format %.3f [sta::total_negative_slack -min]]
foreach name {setup_wns setup_tns hold_wns hold_tns} {
    puts "flat timing: $label $name [dict get $figures $name] ns"
}

# Report the worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/$label.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/$label.hold.rpt
foreach kind {setup hold} {
    if {[file size $out/$label.$kind.rpt] == 0} {
        error "flat timing: the $kind report $out/$label.$kind.rpt is empty"
    }
}

# List unconstrained endpoints and unclocked registers
# An endpoint that no path reaches, behind inputs with a delay from which the
# constraints cut every path (scan_in in func), is counted apart, since the
# constraints give the reason for that false path.
proc check_list {option file} {
    check_setup -verbose $option > $file
    set found {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^Warning: There (are|is) \d+ } $line]} {
            continue
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend found $name
        } elseif {[string trim $line] ne ""} {
            error "flat timing: unparsed line in $file: $line"
        }
    }
    close $stream
    return $found
}
# Return the startpoints behind a pin, across the partitions' ports
# The fanin walk stops at a partition's port net, which is named as the port.
proc startpoints {object} {
    set found [get_fanin -to $object -startpoints_only]
    foreach pin [get_fanin -to $object] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set boundary [get_pins -quiet [get_full_name $net]]
        if {$boundary ne "" && [get_property $boundary is_hierarchical]} {
            lappend found {*}[get_fanin -to $boundary -startpoints_only]
        }
    }
    return $found
}

set no_input_delay [lmap name [check_list -no_input_delay $out/$label.no_input_delay.rpt] {get_full_name [get_ports $name]}]
set unconstrained {}
set cut {}
foreach name [check_list -unconstrained_endpoints $out/$label.unconstrained.rpt] {
    set endpoint [pin_or_port $name]
    set starts [startpoints $endpoint]
    set cut_only [expr {[llength $starts] > 0 && [llength [find_timing_paths -to $endpoint -unconstrained -path_delay min_max]] == 0}]
    foreach start $starts {
        if {![get_property $start is_port] || [get_property $start direction] ne "input" \
                || [get_property $start is_clock] || [get_full_name $start] in $no_input_delay \
                || [llength [find_timing_paths -from $start -path_delay min_max]] > 0} {
            set cut_only 0
        }
    }
    if {$cut_only} {
        lappend cut $name
    } else {
        lappend unconstrained $name
    }
}
set unclocked [check_list -no_clock $out/$label.no_clock.rpt]
dict set figures unconstrained_endpoints [llength $unconstrained]
dict set figures cut_endpoints [llength $cut]
dict set figures unclocked_registers [llength $unclocked]
puts "flat timing: $label [llength $unconstrained] unconstrained endpoints, [llength $cut] cut by false paths, [llength $unclocked] unclocked registers"

# Measure the main clock at the flops and the SRAMs
# Skew is the spread of the late arrivals, all at one derate. The spread
# from the earliest early to the latest late arrival is given beside it.
set flops {}
foreach pin [all_registers -rise_clock $main_clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend flops $pin
    }
}
set sinks [all_registers -clock $main_clock -edge_triggered -clock_pins]
if {[llength $flops] == 0} {
    error "flat timing: no flop on $main_clock"
}
set late [lmap pin $flops {get_property $pin arrival_max_rise}]
set early [lmap pin $flops {get_property $pin arrival_min_rise}]
set insertion [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
dict set figures clock_flops [llength $flops]
dict set figures clock_sinks [llength $sinks]
dict set figures clock_insertion [format %.3f $insertion]
dict set figures clock_late_first [format %.3f [tcl::mathfunc::min {*}$late]]
dict set figures clock_late_last [format %.3f [tcl::mathfunc::max {*}$late]]
dict set figures clock_skew [format %.3f [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
dict set figures clock_skew_derated [format %.3f [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
puts [format "flat timing: %s %d flops, late arrival %s to %s ns (skew %s), %s ns with both derates, insertion %.3f ns over %d sinks" \
    $label [llength $flops] [dict get $figures clock_late_first] [dict get $figures clock_late_last] \
    [dict get $figures clock_skew] [dict get $figures clock_skew_derated] $insertion [llength $sinks]]
report_clock_latency -clock $main_clock -digits 3 > $out/$label.clock.rpt

# List the earliest and the latest flops by late arrival
set order [lsort -real -index 1 [lmap pin $flops arrival $late {list [get_full_name $pin] $arrival}]]
set file [open $out/$label.clock_ends.txt w]
foreach row [concat [lrange $order 0 19] [lrange $order end-19 end]] {
    puts $file [format "%.3f %s" [lindex $row 1] [lindex $row 0]]
}
close $file
report_clock_skew -setup -clock $main_clock -digits 3 >> $out/$label.clock.rpt
report_clock_skew -hold -clock $main_clock -digits 3 >> $out/$label.clock.rpt

# Measure each partition's tap
set taps {}
foreach partition $partitions {
    set pin [get_pins $partition/$main_clock]
    set tap_early [get_property $pin arrival_min_rise]
    set tap_late [get_property $pin arrival_max_rise]
    dict set taps $partition [list $tap_early $tap_late]
    puts [format "flat timing: %s tap %s early %.3f late %.3f ns" $label $partition $tap_early $tap_late]
}
if {[llength $partitions] > 0} {
    set tap_late [lmap pair [dict values $taps] {lindex $pair 1}]
    set tap_early [lmap pair [dict values $taps] {lindex $pair 0}]
    dict set figures tap_spread_late [format %.3f [expr {[tcl::mathfunc::max {*}$tap_late] - [tcl::mathfunc::min {*}$tap_late]}]]
    dict set figures tap_spread_early [format %.3f [expr {[tcl::mathfunc::max {*}$tap_early] - [tcl::mathfunc::min {*}$tap_early]}]]
}

# Time every ghost path between partitions
# A ghost input that no path reaches is tied at the top (group B of quarters 0 and 3).
set ghost_file [open $out/$label.ghost.rpt w]
puts $ghost_file [format "%-60s %-60s %8s %8s" from to setup hold]
set directions {}
set tied 0
foreach partition $partitions {
    foreach pin [get_pins $partition/ghost_*_in*] {
        set setup_paths [find_timing_paths -through $pin -path_delay max]
        set hold_paths [find_timing_paths -through $pin -path_delay min]
        if {[llength $setup_paths] == 0 && [llength $hold_paths] == 0} {
            incr tied
            continue
        }
        if {[llength $setup_paths] != 1 || [llength $hold_paths] != 1} {
            error "flat timing: [get_full_name $pin] has [llength $setup_paths] setup and [llength $hold_paths] hold paths"
        }
        set start [get_full_name [get_property [lindex $hold_paths 0] startpoint]]
        set end [get_full_name [get_property [lindex $hold_paths 0] endpoint]]
        set source [lindex [split $start /] 0]
        if {$source ni $partitions || $source eq $partition || [lindex [split $end /] 0] ne $partition} {
            error "flat timing: the ghost path through [get_full_name $pin] runs from $start to $end"
        }
        set setup [get_property [lindex $setup_paths 0] slack]
        set hold [get_property [lindex $hold_paths 0] slack]
        puts $ghost_file [format "%-60s %-60s %8.3f %8.3f" $start $end $setup $hold]
        set direction "$source->$partition"
        if {![dict exists $directions $direction]} {
            dict set directions $direction [list 0 1e9 1e9]
        }
        lassign [dict get $directions $direction] count worst_setup worst_hold
        dict set directions $direction [list [incr count] [expr {min($worst_setup, $setup)}] [expr {min($worst_hold, $hold)}]]
    }
}
close $ghost_file
if {[llength $partitions] > 0} {
    set ghost_paths 0
    set ghost_hold 1e9
    dict for {direction values} $directions {
        lassign $values count worst_setup worst_hold
        incr ghost_paths $count
        set ghost_hold [expr {min($ghost_hold, $worst_hold)}]
        dict set figures "ghost $direction" [format "%d %.3f %.3f" $count $worst_setup $worst_hold]
        puts [format "flat timing: %s ghost %s %d bits, worst setup %.3f ns, worst hold %.3f ns" \
            $label $direction $count $worst_setup $worst_hold]
    }
    if {$ghost_paths == 0} {
        error "flat timing: no ghost path found between the partitions"
    }
    dict set figures ghost_paths $ghost_paths
    dict set figures ghost_tied $tied
    dict set figures ghost_hold_wns [format %.3f $ghost_hold]
}

# Take the worst path of each class
# A class that no path reaches names a wrong pattern, so it fails the run. The
# classes that start or end at an SRAM rest on its typical view alone.
# Each path group gives its own worst path, so the least slack among them is kept.
proc class_path {kind options} {
    set worst ""
    foreach path [find_timing_paths {*}$options -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}
set classes {}
if {$hierarchy && $mode eq "func"} {
    set classes [list \
        all {} \
        ghost {-through {[get_pins u_quarter*/ghost_*_in*]}} \
        vote_broadcast {-through {[get_pins u_quarter*/vote_*]}} \
        config_bus {-through {[get_pins u_quarter*/cfg_*]}} \
        candidates {-through {[get_pins u_quarter*/cand_*]}} \
        road_map_reads {-from {[get_cells u_road_map*.u_macro]}} \
        hit_buffer_reads {-from {[get_cells u_hit_buffer*.u_macro]}} \
        sram_writes {-to {[get_cells {u_road_map*.u_macro u_hit_buffer*.u_macro}]}} \
        reg_clk_to_clk {-from {[get_clocks reg_clk]} -to {[get_clocks clk]}} \
        clk_to_reg_clk {-from {[get_clocks clk]} -to {[get_clocks reg_clk]}} \
        stub_inputs {-from {[get_ports {stub_data[*] stub_valid[*] stub_strobe}]}} \
        track_outputs {-to {[get_ports {trk_data[*] trk_valid}]}} \
        register_port_inputs {-from {[get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]}} \
        register_port_outputs {-to {[get_ports {reg_ack reg_rdata[*] reg_error}]}} \
        resets {-from {[get_ports {rst_n reg_rst_n}]}} \
        readout {-from {[get_cells u_readout.*]} -to {[get_cells u_readout.*]}} \
        partition_inside {-from {[get_cells u_quarter*/*]} -to {[get_cells u_quarter*/*]}}]
} elseif {$hierarchy} {
    set classes [list \
        all {} \
        scan_inputs {-from {[get_ports scan_in*]}} \
        scan_outputs {-to {[get_ports scan_out*]}} \
        scan_enable {-from {[get_ports scan_en]}} \
        ghost {-through {[get_pins u_quarter*/ghost_*_in*]}}]
} elseif {$mode eq "func"} {
    set classes [list \
        all {} \
        ghost_inputs {-from {[get_ports ghost_*_in*]}} \
        ghost_outputs {-to {[get_ports ghost_*_out*]}} \
        vote_inputs {-from {[get_ports vote_*]}} \
        config_bus {-from {[get_ports cfg_*]}} \
        config_outputs {-to {[get_ports cfg_*]}} \
        candidates {-to {[get_ports cand_*]}} \
        quarter_id {-from {[get_ports quarter_id*]}} \
        registers {-from {[all_registers -clock_pins]} -to {[all_registers -data_pins]}}]
} else {
    set classes [list \
        all {} \
        scan_inputs {-from {[get_ports scan_in*]}} \
        scan_outputs {-to {[get_ports scan_out*]}} \
        scan_enable {-from {[get_ports scan_en]}} \
        registers {-from {[all_registers -clock_pins]} -to {[all_registers -data_pins]}}]
}
set class_file [open $out/$label.classes w]
file delete $out/$label.class_paths.rpt
puts $class_file [format "%-22s %8s %8s  %-50s %s" class setup hold "worst setup path" "worst hold path"]
foreach {name pattern} $classes {
    set options [subst $pattern]
    set row {}
    foreach kind {max min} {
        set path [class_path $kind $options]
        if {$path eq ""} {
            lappend row none ""
        } else {
            report_checks {*}$options -path_delay $kind -digits 3 -fields {fanout} >> $out/$label.class_paths.rpt
            lappend row [format %.3f [get_property $path slack]] \
                "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    lassign $row setup setup_path hold hold_path
    if {$setup eq "none" && $hold eq "none"} {
        error "flat timing: no path in class $name"
    }
    puts $class_file [format "%-22s %8s %8s  %-50s %s" $name $setup $hold $setup_path $hold_path]
    dict set figures "class_$name" "$setup $hold"
    puts "flat timing: $label class $name setup $setup hold $hold"
}
close $class_file

# Report named paths, to trace a change between two layouts
# FLAT_TRACE, when set, holds pairs of a pin that the path goes through and its endpoint.
if {[info exists env(FLAT_TRACE)] && $env(FLAT_TRACE) ne ""} {
    file delete $out/$label.trace.rpt
    foreach {through to} $env(FLAT_TRACE) {
        report_checks -through [pin_or_port $through] -to [pin_or_port $to] -path_delay max -digits 3 \
            -fields {input_pin slew cap fanout} -format full_clock_expanded >> $out/$label.trace.rpt
    }
}

# Measure what the top gives each partition's port groups
# scripts/budget_check.py judges these figures against a budget file, so that
# the same run can be compared with the budgets of any release. The port groups
# are the input and output delays of FLAT_QUARTER_SDC. A budget counts from the
# mean of the early and late clock arrival at the partition's registers, as the
# partition's constraints take it. An input's figure is its arrival there; an
# output's is the time that the top's path from the port needs, found from the
# required time at the port. The worst path of each group is kept for reading.
proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
# Return the port groups of a partition's constraints, each with its direction and budgets
proc port_groups {file} {
    set stream [open $file]
    set groups {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) \[get_ports (\{[^\}]*\}|\S+)\]\s*$} $line -> direction kind value ports]} {
            set ports [string trim $ports "{}"]
            dict set groups $ports direction $direction
            dict set groups $ports $kind $value
        } elseif {[regexp {^\s*set_(input|output)_delay} $line]} {
            error "flat timing: unparsed port delay in $file: $line"
        }
    }
    close $stream
    if {[dict size $groups] == 0} {
        error "flat timing: no port budget found in $file"
    }
    return $groups
}
if {$hierarchy && $mode eq "func"} {
    set quarter_sdc [required FLAT_QUARTER_SDC]
    set groups [port_groups $quarter_sdc]
    set stream [open $sdc_file]
    set text [read $stream]
    close $stream
    foreach kind {setup hold} {
        if {![regexp "set_clock_uncertainty -$kind (\\S+) \\\[get_clocks $main_clock\\\]" $text -> uncertainty($kind)]} {
            error "flat timing: no $kind uncertainty of $main_clock in $sdc_file"
        }
    }
    set period [get_property [get_clocks $main_clock] period]
    set figure_file [open $out/$label.port_figures.new w]
    puts $figure_file "# port groups of $quarter_sdc; figures in ns from the mean clock arrival at the copy's registers"
    puts $figure_file [format "%-12s %-6s %8s %8s  %s" partition way max_used min_used ports]
    file delete $out/$label.port_paths.rpt
    set timed_groups 0
    foreach partition $partitions {
        set clock_pins {}
        foreach pin $flops {
            if {[string match $partition/* [get_full_name $pin]]} {
                lappend clock_pins $pin
            }
        }
        if {[llength $clock_pins] == 0} {
            error "flat timing: no register of $main_clock in $partition"
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins {expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}}]] / [llength $clock_pins]}]
        puts $figure_file [format "# %s mean clock arrival %.3f ns" $partition $mean]
        set stream [open $out/$label.port_paths.rpt a]
        puts $stream [format "== %s mean clock arrival %.3f ns" $partition $mean]
        close $stream
        dict for {ports group} $groups {
            set pins [get_pins [lmap port $ports {string cat $partition / $port}]]
            if {[llength $pins] == 0} {
                error "flat timing: no pin of $partition matches $ports"
            }
            set late {}
            set early {}
            set late_at {}
            set early_at {}
            foreach pin $pins {
                foreach edge {rise fall} {
                    set arrival_max [get_property $pin arrival_max_$edge]
                    set arrival_min [get_property $pin arrival_min_$edge]
                    set value_max ""
                    set value_min ""
                    if {[dict get $group direction] eq "input"} {
                        if {[timed $arrival_max]} {
                            set value_max [expr {$arrival_max - $mean}]
                        }
                        if {[timed $arrival_min]} {
                            set value_min [expr {$arrival_min - $mean}]
                        }
                    } else {
                        set slack_max [get_property $pin slack_max_$edge]
                        set slack_min [get_property $pin slack_min_$edge]
                        if {[timed $arrival_max] && [timed $slack_max]} {
                            set value_max [expr {$period + $mean - $uncertainty(setup) - ($arrival_max + $slack_max)}]
                        }
                        if {[timed $arrival_min] && [timed $slack_min]} {
                            set value_min [expr {$mean + $uncertainty(hold) - ($arrival_min - $slack_min)}]
                        }
                    }
                    if {$value_max ne ""} {
                        if {[llength $late] == 0 || $value_max > [tcl::mathfunc::max {*}$late]} {
                            set late_at [list $pin $edge]
                        }
                        lappend late $value_max
                    }
                    if {$value_min ne ""} {
                        if {[llength $early] == 0 || $value_min < [tcl::mathfunc::min {*}$early]} {
                            set early_at [list $pin $edge]
                        }
                        lappend early $value_min
                    }
                }
            }
            if {[llength $late] == 0 || [llength $early] == 0} {
                if {[llength $late] > 0 || [llength $early] > 0} {
                    error "flat timing: $partition $ports is timed for one of setup and hold only"
                }
                puts $figure_file [format "%-12s %-6s %8s %8s  %s" $partition [dict get $group direction] - - $ports]
                continue
            }
            incr timed_groups
            set used_max [tcl::mathfunc::max {*}$late]
            set used_min [tcl::mathfunc::min {*}$early]
            puts $figure_file [format "%-12s %-6s %8.3f %8.3f  %s" $partition [dict get $group direction] $used_max $used_min $ports]
            # The worst path through the pin and edge that sets each figure
            foreach kind {max min} at [list $late_at $early_at] used [list $used_max $used_min] {
                lassign $at pin edge
                set stream [open $out/$label.port_paths.rpt a]
                puts $stream [format "== %s %s, %s figure %.3f ns at %s (%s)" $partition $ports $kind $used [get_full_name $pin] $edge]
                close $stream
                report_checks -${edge}_through $pin -path_delay $kind -digits 3 -fields {input_pin slew cap fanout} >> $out/$label.port_paths.rpt
            }
        }
    }
    close $figure_file
    if {$timed_groups == 0} {
        error "flat timing: no partition port group is timed"
    }
    file rename -force $out/$label.port_figures.new $out/$label.port_figures
    dict set figures port_groups_timed $timed_groups
    puts "flat timing: $label $timed_groups partition port groups measured, see $out/$label.port_figures"
}

# Measure the partition's own worst slack on each port group
# Run on the partition alone, with the budgets of the constraints that the run reads.
if {!$hierarchy && $mode eq "func"} {
    set groups [port_groups $sdc_file]
    set untimed_groups {}
    set slack_file [open $out/$label.port_slack.new w]
    puts $slack_file "# port groups and budgets of $sdc_file; slack in ns"
    puts $slack_file [format "%-6s %7s %7s %8s %8s  %s" way max min setup hold ports]
    foreach {ports group} $groups {
        set way [dict get $group direction]
        set option [expr {$way eq "input" ? "-from" : "-to"}]
        set row {}
        foreach kind {max min} {
            set paths [find_timing_paths $option [get_ports $ports] -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach path $paths {
                if {$worst eq "" || [get_property $path slack] < $worst} {
                    set worst [get_property $path slack]
                }
            }
            lappend row [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
        }
        puts $slack_file [format "%-6s %7s %7s %8s %8s  %s" $way [dict get $group max] [dict get $group min] {*}$row $ports]
        if {[lindex $row 0] eq "-" || [lindex $row 1] eq "-"} {
            lappend untimed_groups $ports
        }
    }
    # Only ports that FLAT_UNTIMED names may have no path, the scan ports cut by false paths
    set allowed [expr {[info exists env(FLAT_UNTIMED)] ? $env(FLAT_UNTIMED) : {}}]
    foreach ports $untimed_groups {
        foreach port $ports {
            if {$port ni $allowed} {
                error "flat timing: port group $ports has no setup or hold path, and $port is not named in FLAT_UNTIMED"
            }
        }
    }
    close $slack_file
    file rename -force $out/$label.port_slack.new $out/$label.port_slack
    puts "flat timing: $label worst slack of each port group in $out/$label.port_slack"
}

# Write the summary
set summary [open $out/$label.summary.new w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "hierarchy $hierarchy"
puts $summary "test_run $test_run"
dict for {name value} $figures {
    puts $summary "$name $value"
}
close $summary
file rename -force $out/$label.summary.new $out/$label.summary

# Fail on a miss
set misses {}
if {[dict get $figures setup_wns] < 0} {
    lappend misses "setup slack [dict get $figures setup_wns] ns"
}
if {[dict get $figures hold_wns] < 0} {
    lappend misses "hold slack [dict get $figures hold_wns] ns"
}
if {[llength $unconstrained] > 0} {
    lappend misses "[llength $unconstrained] unconstrained endpoints ([lrange $unconstrained 0 2])"
}
if {[llength $unclocked] > 0} {
    lappend misses "[llength $unclocked] unclocked registers ([lrange $unclocked 0 2])"
}
if {$test_run} {
    lappend misses "test run"
}
if {[llength $misses] > 0} {
    error "flat timing: $label failed: [join $misses {; }]"
}
puts "flat timing: $label passed"
