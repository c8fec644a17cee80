# Constant loads

# Return the output pin of an instance, or NULL
proc output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Collect the loads behind a constant net, through buffers and inverters, with their levels
proc constant_loads {net level} {
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set output [output_pin $inst]
        if {$output ne "NULL" && [regexp {__(clk)?(buf|inv|bufinv|clkinv)_\d+$} $master -> clock kind]} {
            if {[$output getNet] ne "NULL"} {
                set next [expr {[string match *inv $kind] ? 1 - $level : $level}]
                lappend loads {*}[constant_loads [$output getNet] $next]
            }
        } else {
            lappend loads [list $pin $level]
        }
    }
    foreach port [$net getBTerms] {
        lappend loads [list $port $level]
    }
    return $loads
}

# Remove the buffers and inverters of a constant tree, then its tie cell
proc remove_constant_tree {net} {
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set output [output_pin $inst]
        if {$output ne "NULL" && [regexp {__(clk)?(buf|inv|bufinv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
            set next [$output getNet]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            if {$next ne "NULL"} {
                remove_constant_tree $next
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}

# Give every load of every tie cell a tie cell of its own beside the pin
# Tie cells whose names match the skip pattern keep their loads, as the spare islands must.
proc tie_constant_loads {block tie_master {skip {}}} {
    set ties {}
    foreach inst [$block getInsts] {
        if {$skip ne "" && [regexp $skip [$inst getName]]} continue
        if {[$inst getMaster] eq $tie_master} {
            lappend ties $inst
        }
    }
    set core [$block getCoreArea]
    set count 0
    foreach tie $ties {
        foreach level_pin [list LO HI] level {0 1} {
            set net [[$tie findITerm $level_pin] getNet]
            if {$net eq "NULL"} continue
            set loads [constant_loads $net $level]
            foreach pin [$net getITerms] {
                if {[$pin getInst] eq $tie} {
                    $pin disconnect
                }
            }
            remove_constant_tree $net
            foreach load $loads {
                lassign $load pin level
                set name tie_[incr count]
                set new_net [odb::dbNet_create $block constant_$count]
                set new_tie [odb::dbInst_create $block $tie_master $name]
                [$new_tie findITerm [lindex {LO HI} $level]] connect $new_net
                if {[string match *dbBTerm* $pin]} {
                    $pin connect $new_net
                    set box [$pin getBBox]
                    set x [$box xCenter]
                    set y [$box yCenter]
                } else {
                    $pin disconnect
                    $pin connect $new_net
                    lassign [$pin getAvgXY] found x y
                    if {!$found} {
                        set box [[$pin getInst] getBBox]
                        set x [$box xCenter]
                        set y [$box yCenter]
                    }
                }
                set x [expr {min(max($x, [$core xMin]), [$core xMax] - 5000)}]
                set y [expr {min(max($y, [$core yMin]), [$core yMax] - 5000)}]
                $new_tie setLocation $x $y
                $new_tie setPlacementStatus PLACED
            }
        }
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
        }
    }
    puts "ties: $count constant loads tied beside their pins, [llength $ties] shared tie cells removed"
}
