# Supply and macro checks of a final database

# Fail on a supply pin that no net reaches
proc check_supply_pins {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$pin getMTerm] getName]
            }
        }
    }
    if {[llength $open] > 0} {
        error "final: [llength $open] supply pins are not connected, first [lrange $open 0 4]"
    }
    puts "final: every supply pin is connected"
}

# Fail on a macro that is not fixed, leaves the core or overlaps another
proc check_macros {block} {
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] leaves the core"
        }
        foreach {name other} $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps $name"
            }
        }
        lappend boxes [$inst getName] $box
    }
    if {[llength $faults] > 0} {
        error "final: [llength $faults] macro faults, first [lrange $faults 0 2]"
    }
    puts "final: [expr {[llength $boxes] / 2}] macros fixed inside the core without overlap"
}
