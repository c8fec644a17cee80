# Tap arrivals and ghost paths at one corner

# Read the H-tree stage when run on its own
if {[ord::get_db_block] eq "NULL"} {
    source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
    set results_dir [setting STAGE_DIR [stage_dir htree]]
    read_stage htree
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
if {$quarter_lib eq ""} {
    error "the ghost paths need the partition's timing view at $corner"
}
set block [ord::get_db_block]
set report_file $results_dir/clock_$corner.txt
set report [open $report_file w]
puts $report "Corner $corner"

# Report each tap's arrival
set late_arrivals {}
set early_arrivals {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $quarter_cell} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend late_arrivals $late
    lappend early_arrivals $early
    puts $report [format "tap %-12s early %7.3f ns  late %7.3f ns" [$inst getName] $early $late]
}
set late_spread [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]
set early_spread [expr {[tcl::mathfunc::max {*}$early_arrivals] - [tcl::mathfunc::min {*}$early_arrivals]}]
set line [format "tap spread %.3f ns late, %.3f ns early" $late_spread $early_spread]
puts $report $line
puts "Clock report: $corner $line"

# Report latency and skew over the top's registers and the partitions' own
# The partitions' views carry their inner tree as clock-tree paths, which count only when asked for.
close $report
report_clock_latency -clock clk -include_internal_latency -digits 3 >> $report_file
report_clock_skew -setup -clock clk -include_internal_latency -digits 3 >> $report_file
report_clock_skew -hold -clock clk -include_internal_latency -digits 3 >> $report_file
set report [open $report_file a]

# Find the partition output behind a net, through the buffers that repair put on it
proc ghost_driver {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::quarter_cell} {
            return [string cat [$inst getName] / [[$driver getMTerm] getName]]
        }
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Report every ghost path between neighbours
# Each ghost input is driven from a neighbour's ghost output; quarters 0 and 3 have tied inputs on group B.
puts $report [format "%-30s %-30s %9s %9s" from to setup hold]
set directions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $quarter_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^ghost_[ab]_in\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [ghost_driver [$iterm getNet]]
        if {$driver eq ""} {
            continue
        }
        set load [string cat [$inst getName] / [[$iterm getMTerm] getName]]
        set setup [get_property [get_pins $load] slack_max]
        set hold [get_property [get_pins $load] slack_min]
        puts $report [format "%-30s %-30s %9.3f %9.3f" $driver $load $setup $hold]
        set direction "[lindex [split $driver /] 0] -> [$inst getName]"
        if {![dict exists $directions $direction]} {
            dict set directions $direction [list 0 1e9 1e9]
        }
        lassign [dict get $directions $direction] count worst_setup worst_hold
        dict set directions $direction [list [incr count] [expr {min($worst_setup, $setup)}] [expr {min($worst_hold, $hold)}]]
    }
}
if {[dict size $directions] == 0} {
    error "no ghost path found between the partitions"
}
dict for {direction figures} $directions {
    lassign $figures count worst_setup worst_hold
    set line [format "ghost %-26s %2d bits  worst setup %7.3f ns  worst hold %7.3f ns" $direction $count $worst_setup $worst_hold]
    puts $report $line
    puts "Clock report: $corner $line"
}
# Report the worst paths into and out of the partitions
set into_pins {}
set out_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $quarter_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set name [string cat [$inst getName] / [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            lappend into_pins $name
        } elseif {[$iterm isOutputSignal]} {
            lappend out_pins $name
        }
    }
}
foreach {label pins} [list "into the partitions" $into_pins "out of the partitions" $out_pins] {
    set setup [get_property [lindex [find_timing_paths -through [get_pins $pins] -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through [get_pins $pins] -path_delay min] 0] slack]
    set line [format "paths %-21s worst setup %7.3f ns  worst hold %7.3f ns" $label $setup $hold]
    puts $report $line
    puts "Clock report: $corner $line"
}
close $report
puts "Clock report: written $report_file"
