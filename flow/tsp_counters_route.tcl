# Layer counters: the routed database

# The changed nets come routed from a session of their own (tsp_counters_scratch.tcl). In the
# first pass this script repairs slew, load and hold on the new nets with the routed wires and
# hands the nets that the repair changed to a second routing session. In the last pass it only
# checks and saves.
source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR $build_dir/eco/layer_counters/route]
file mkdir $results_dir

read_scenes route
set block [ord::get_db_block]
set insert_dir [setting ECO_INSERT_DIR $build_dir/eco/layer_counters/insert]
set repair [setting ECO_REPAIR 0]

# Count the markers that the router left
set file [open $results_dir/scratch_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    error "route: $results_dir/scratch_drc.rpt holds no marker that this script can read"
}
puts "route: $violations violations"
set antennas [check_antennas -report_file $results_dir/antenna.rpt]
puts "route: $antennas antenna violations"

# Time the routed wires with the slow corner's extraction rules
set slow_rules $env(RC_RULES_DIR)/rules.openrcx.sky130A.[dict get $rc_rules ss_100C_1v60].calibre
extract_parasitics -ext_model_file $slow_rules
write_spef $results_dir/routed.spef
read_spef $results_dir/routed.spef
report_scenes routed $results_dir/routed.slack
file delete $results_dir/routed.spef

if {$repair} {
    # Hold release 1.0 as it is
    # Its cells stay in place and may not be sized, and its nets may not be buffered unless the ECO
    # connected a new cell to them.
    set file [open $insert_dir/old_cells.txt]
    set old_names {}
    foreach name [split [string trim [read $file]] \n] {
        dict set old_names $name 1
    }
    close $file
    set held {}
    set old_places {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_names $name]} {
            $inst setDoNotTouch 1
            dict set old_places $name [$inst getOrigin]
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } elseif {[string match eco_corridor_* $name]} {
            # The repeaters that lead nets round hit buffer 2 stay as the insertion placed them
            $inst setDoNotTouch 1
        }
    }
    # Nets of release 1.0 that the new wires beside them pushed over a limit stay free too, so that
    # the repair may buffer them; their cells stay as they are. Nets with wires on met5 stay held.
    set file [open $insert_dir/met5_wires.txt.nets]
    set met5_nets {}
    foreach name [split [string trim [read $file]] \n] {
        dict set met5_nets $name 1
    }
    close $file
    foreach mode {func shift} {
        set_mode $mode
        report_check_types -max_slew -max_capacitance -violators > $results_dir/limits_before_repair_$mode.rpt
    }
    set pushed {}
    foreach mode {func shift} {
        set file [open $results_dir/limits_before_repair_$mode.rpt]
        foreach line [split [read $file] \n] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin_name]} continue
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "route: no instance for the pin $pin_name in $results_dir/limits_before_repair_$mode.rpt"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && ![dict exists $met5_nets [$net getName]]} {
                dict set pushed [$net getName] 1
            }
        }
        close $file
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[dict exists $pushed [$net getName]]} continue
        set touched 0
        foreach iterm [$net getITerms] {
            if {![dict exists $old_names [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            $net setDoNotTouch 1
        }
    }

    # Repair slew, load and hold on the routed wires
    # The case analysis is lifted for the slew repair, so that nets that it holds still are seen.
    set before [instance_names]
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [all_inputs]
    }
    repair_design -slew_margin [setting ECO_SLEW_MARGIN 20] -cap_margin [setting ECO_CAP_MARGIN 10] {*}[repair_design_options]
    read_mode_constraints
    repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 0.05]
    lassign [new_cells $before] repair_count repair_area
    set pushed_old {}
    foreach name [dict keys $pushed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set old 1
        foreach iterm [$net getITerms] {
            if {![dict exists $old_names [[$iterm getInst] getName]]} {
                set old 0
            }
        }
        if {$old} {
            lappend pushed_old $name
        }
    }
    puts "route: [llength $pushed_old] nets of release 1.0 over a limit before the repair: $pushed_old"

    # Legalize the repair's cells
    # A cell that comes to lie under the lower wires of a net on met5 is moved by the routing
    # session, where its pins cannot be reached.
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    set moved {}
    dict for {name origin} $old_places {
        if {[[$block findInst $name] getOrigin] ne $origin} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "route: [llength $moved] cells of release 1.0 moved, such as [lrange $moved 0 4]"
    }

    # Hand the nets of the new cells to the next routing session, without their wires
    set changed {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    set file [open $results_dir/repaired_nets.txt w]
    puts $file [join [lsort [dict keys $changed]] \n]
    close $file
    set file [open $results_dir/repair.txt w]
    puts $file [format "cells %d, %.1f um2\nnets %d" $repair_count $repair_area [dict size $changed]]
    close $file
    puts [format "route: the repair added %d cells, %.1f um2, on %d nets" $repair_count $repair_area [dict size $changed]]
    write_def $results_dir/repaired.def
} else {
    # Save the stage
    # The hold cells of release 1.0 stay counted, with those of the insertion and the repair.
    file copy -force $build_dir/tsp/eco/hold_cells.txt $results_dir/hold_cells.txt
    set file [open $insert_dir/insert.txt]
    regexp -line {^hold cells (\d+), ([0-9.]+) um2$} [read $file] -> hold_count hold_area
    close $file
    set file [open $results_dir/repair.txt]
    regexp -line {^cells (\d+), ([0-9.]+) um2$} [read $file] -> repair_count repair_area
    close $file
    set file [open $results_dir/hold_cells.txt a]
    puts $file [format "eco %d %.1f" [expr {$hold_count + $repair_count}] [expr {$hold_area + $repair_area}]]
    close $file
    set file [open $results_dir/route.txt w]
    puts $file "violations $violations\nantennas $antennas"
    close $file
    write_db $results_dir/eco.odb
    write_def $results_dir/eco.def
}
