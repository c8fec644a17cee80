# Spare cells of the top

set spare_library sky130_fd_sc_hd__
set spare_island_width 30.0

# Read the islands and their recipes
# Returns a list of {name region x y cells}, where cells is a list of cell types in creation order.
proc read_spare_plan {file} {
    set recipes [dict create]
    set islands {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        switch [lindex $words 0] {
            recipe {
                set cells {}
                foreach entry [lrange $words 2 end] {
                    lassign [split $entry :] type count
                    for {set i 0} {$i < $count} {incr i} {
                        lappend cells $type
                    }
                }
                dict set recipes [lindex $words 1] $cells
            }
            island {
                lassign $words - name region x y recipe
                if {![dict exists $recipes $recipe]} {
                    error "spares: island $name names no known recipe $recipe"
                }
                lappend islands [list $name $region $x $y [dict get $recipes $recipe]]
            }
            default {
                error "spares: cannot read plan line '$line'"
            }
        }
    }
    close $handle
    return $islands
}

# Collect the taken stretches of every row from fixed cells, hard blockages and obstructions
proc spare_row_use {block} {
    set use [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach obstruction [$block getObstructions] {
        lappend boxes [$obstruction getBBox]
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set taken {}
        foreach box $boxes {
            if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]
                    && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        dict set use [$row getName] $taken
    }
    return $use
}

# Return the first free x in a row at or after x for a given width, or -1
proc spare_free_x {row taken x width limit} {
    set site [$row getSpacing]
    set row_x [[$row getBBox] xMin]
    set x [expr {$row_x + int(ceil(double($x - $row_x) / $site)) * $site}]
    while {$x + $width <= $limit} {
        set clash 0
        foreach stretch $taken {
            lassign $stretch left right
            if {$x < $right && $x + $width > $left} {
                set clash 1
                set x [expr {$row_x + int(ceil(double($right - $row_x) / $site)) * $site}]
                break
            }
        }
        if {!$clash} {
            return $x
        }
    }
    return -1
}

# Create the spare islands, each with its own tie cell, placed and fixed
# Every input is tied low through the island's tie cell and every output is left open. Flops are
# clocked by the clock net and enabled by the scan enable, so the stitch takes them into the chains.
# Gates are kept from repair and sizing. Flops are not, since the tree builder stops on such a sink,
# and the tree stage keeps them instead.
proc create_spares {block plan_file clock_net enable_net} {
    global spare_library spare_island_width
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set tie_master [$db findMaster ${spare_library}conb_1]
    set use [spare_row_use $block]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSpacing]
    set created 0
    set flops 0
    foreach island [read_spare_plan $plan_file] {
        lassign $island name region x_um y_um cells
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set half [expr {round($spare_island_width * $dbu / 2)}]

        # Take the rows nearest the island's centre
        set nearest [lsort -integer -index 0 [lmap row $rows {
            set box [$row getBBox]
            if {[$box xMax] < $x - $half || [$box xMin] > $x + $half} continue
            list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
        }]]
        set low_net [odb::dbNet_create $block spare_${name}_low]
        set queue [concat conb_1 $cells]
        set index 0
        foreach entry $nearest {
            set row [lindex $entry 1]
            set taken [dict get $use [$row getName]]
            set cursor [expr {$x - $half}]
            while {$index < [llength $queue]} {
                set type [lindex $queue $index]
                set master [$db findMaster $spare_library$type]
                if {$master eq "NULL"} {
                    error "spares: no cell $spare_library$type"
                }
                # Keep a site free on each side of the tie cell
                set gap [expr {$type eq "conb_1" ? $site : 0}]
                set free [spare_free_x $row $taken $cursor [expr {[$master getWidth] + 2 * $gap}] [expr {$x + $half}]]
                if {$free < 0} break
                set left [expr {$free + $gap}]
                set cell_name [expr {$type eq "conb_1" ? "spare_${name}_tie" : "spare_${name}_${type}_$index"}]
                set inst [odb::dbInst_create $block $master $cell_name]
                $inst setOrient [$row getOrient]
                $inst setLocation $left [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                lappend taken [list [expr {$left - $gap}] [expr {$left + [$master getWidth] + $gap}]]
                set cursor [expr {$left + [$master getWidth] + $gap}]

                # Tie the inputs, clock the flops and leave the outputs open
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set pin [$mterm getName]
                    if {$type eq "conb_1"} {
                        if {$pin eq "LO"} {
                            $iterm connect $low_net
                        }
                    } elseif {$pin eq "CLK"} {
                        $iterm connect $clock_net
                    } elseif {$pin eq "SCE"} {
                        $iterm connect $enable_net
                    } elseif {$pin eq "SCD"} {
                        continue
                    } elseif {[$iterm isInputSignal]} {
                        $iterm connect $low_net
                    }
                }
                if {[$master isSequential]} {
                    incr flops
                } else {
                    $inst setDoNotTouch 1
                }
                if {$type ne "conb_1"} {
                    incr created
                }
                incr index
            }
            dict set use [$row getName] $taken
            if {$index == [llength $queue]} break
        }
        if {$index < [llength $queue]} {
            error "spares: island $name at $x_um $y_um has room for $index of [llength $queue] cells"
        }
        $low_net setDoNotTouch 1
    }
    puts "spares: $created spare cells, $flops of them flops, placed and fixed"
    return $created
}
