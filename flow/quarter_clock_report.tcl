# Partition clock tree report

# Expects out and corner from the caller, with one corner loaded and the clock propagated
set report_file $out/clock_$corner.rpt
report_clock_latency -clock clk -digits 3 > $report_file
report_clock_skew -setup -clock clk -digits 3 >> $report_file
report_clock_skew -hold -clock clk -digits 3 >> $report_file

# Return the clock gate that drives a register's clock pin through the tree, or the port
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return clk
        }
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
        if {[$inst findITerm GCLK] ne "NULL"} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Sort the registers by branch
set branches {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set branch [clock_branch $clock_pin]
    if {$branch eq ""} {
        error "clock report: no branch found for [$inst getName]"
    }
    set pin [get_pins [$inst getName]/CLK]
    dict lappend branches $branch [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Report each branch's arrivals and the spread over all registers
set file [open $report_file a]
puts $file "\nRegister clock arrivals at $corner (ns, early and late derates included)"
puts $file [format "%-48s %6s %8s %8s %8s" branch flops earliest mean latest]
set all_early {}
set all_late {}
set means {}
dict for {branch arrivals} $branches {
    set early [lmap pair $arrivals {lindex $pair 0}]
    set late [lmap pair $arrivals {lindex $pair 1}]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
    lappend means $mean
    lappend all_early {*}$early
    lappend all_late {*}$late
    puts $file [format "%-48s %6d %8.3f %8.3f %8.3f" $branch [llength $arrivals] \
        [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}
set earliest [tcl::mathfunc::min {*}$all_early]
set latest [tcl::mathfunc::max {*}$all_late]
set first_late [tcl::mathfunc::min {*}$all_late]
set branch_spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set summary [format "%s: %d registers, late insertion %.3f to %.3f ns (skew %.3f), %.3f ns with both derates, branch means within %.3f ns" \
    $corner [llength $all_late] $first_late $latest [expr {$latest - $first_late}] [expr {$latest - $earliest}] $branch_spread]
puts $file $summary
close $file
puts "clock report: $summary"
