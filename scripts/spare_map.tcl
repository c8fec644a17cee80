# Spare map of the top

set db_file $env(SPARE_DB)
set map_file $env(SPARE_MAP)
set prefix sky130_fd_sc_hd__

read_db $db_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# Return the master of the cell that drives a net, or an empty string
proc driver_master {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port:[$bterm getName]
        }
    }
    return ""
}

# Return whether a net reaches a port through buffers, inverters and clock gates
# The scan enable's tree runs through more than 40 repair buffers, so the walk allows 200.
proc reaches_port {net port} {
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return 0
}

set out [open $map_file w]
puts $out "# Spare map of $db_file"

# Write the keep-out and the partitions, which no spare may overlap
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "keepout [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [$master getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    } elseif {[$master getType] eq "CORE" && ![string match ${prefix}fill* [$master getName]]
            && ![string match ${prefix}decap* [$master getName]] && ![string match ${prefix}tapvpwrvgnd* [$master getName]]} {
        incr cells
    }
}
puts $out "cells $cells"

# Write every spare with its type, island, place and connections
# tied: every input but the scan ones is tied low or high; open: no output drives a load;
# clock and enable: the flop's clock and scan enable reach the clk and scan_en ports;
# chained: the scan input is driven and the output feeds a scan input or port.
puts $out "# instance type island x y status dont_touch tied open clock enable chained"
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([^_]+)_} $name -> island]} continue
    set type [string map [list $prefix ""] [[$inst getMaster] getName]]
    set tied 1
    set open 1
    set clock -
    set enable -
    set chained -
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$type eq "conb_1" || $pin eq "Q"} {
                    if {$pin eq "Q"} {
                        set chained [expr {$chained ne "0" && $loads > 0}]
                    }
                } elseif {$loads > 0} {
                    set open 0
                }
            }
        } elseif {$pin eq "CLK"} {
            set clock [reaches_port $net clk]
        } elseif {$pin eq "SCE"} {
            set enable [reaches_port $net scan_en]
        } elseif {$pin eq "SCD"} {
            set chained [expr {$chained ne "0" && $net ne "NULL" && [driver_master $net] ne ""}]
        } elseif {![string match ${prefix}conb_1 [driver_master $net]]} {
            set tied 0
        }
    }
    set box [$inst getBBox]
    puts $out [format "%s %s %s %s %s %s %d %d %d %s %s %s" $name $type $island \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [$inst getPlacementStatus] [$inst isDoNotTouch] $tied $open $clock $enable $chained]
    incr count
}
close $out
puts "spare map: $count spare cells of $cells cells written to $map_file"
