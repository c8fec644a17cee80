# Tracks kept free for later wires

# Return the reserved boxes, in database units, as {kind box} pairs
# A later register change sends wires from the input stage in channels A and B through the column
# gap to u_config's response register. A met3 band along the middle of channel A and a met2 strip
# along the west side of the column gap are kept from the router, and the strip from the placer
# too, since cell pins would block its tracks. The routing part is removed again before the final
# database, so the tracks stand free there. Channel B and the gap from 90 um above the write
# channel on had tracks to spare in every layout.
set reserve_band_height 24.0
set reserve_strip_search 40.0
set reserve_strip_min 9.0
set reserve_strip_reach 90.0

proc reserved_boxes {block} {
    global reserve_band_height reserve_strip_search reserve_strip_min reserve_strip_reach road_map_cell tap_cell
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set maps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $road_map_cell} {
            set box [$inst getBBox]
            lappend maps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    if {[llength $maps] != 4} {
        error "reserve: expected four road maps, found [llength $maps]"
    }
    set maps [lsort -integer -index 0 $maps]
    set column_x1 [tcl::mathfunc::min {*}[lmap map $maps {lindex $map 2}]]
    set column_x2 [tcl::mathfunc::max {*}[lmap map $maps {lindex $map 3}]]
    set strip_y1 [lindex $maps 0 1]
    set strip_y2 [lindex $maps 2 0]
    set clear_y2 [expr {$strip_y2 + round($reserve_strip_reach * $dbu)}]

    # Take the widest stretch between tap cells near the column's east side
    # The strip must hold no fixed cell, and the taps stand in columns across the gap.
    set search_x2 [expr {$column_x2 + round($reserve_strip_search * $dbu)}]
    set taken {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_cell} continue
        set box [$inst getBBox]
        if {[$box yMax] > $strip_y1 && [$box yMin] < $clear_y2 && [$box xMax] > $column_x2 && [$box xMin] < $search_x2} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set strip_x1 0
    set strip_x2 0
    set left $column_x2
    foreach stretch [concat [lsort -integer -index 0 $taken] [list [list $search_x2 $search_x2]]] {
        lassign $stretch tap_x1 tap_x2
        if {$tap_x1 - $left > $strip_x2 - $strip_x1} {
            set strip_x1 $left
            set strip_x2 $tap_x1
        }
        set left [expr {max($left, $tap_x2)}]
    }
    if {$strip_x2 - $strip_x1 < round($reserve_strip_min * $dbu)} {
        error "reserve: no stretch of $reserve_strip_min um between taps in the column gap"
    }
    set band [expr {round($reserve_band_height * $dbu)}]
    set boxes {}

    # Band along channel A, between road maps 0 and 1
    set middle [expr {([lindex $maps 0 1] + [lindex $maps 1 0]) / 2}]
    lappend boxes [list met3 [list $column_x1 [expr {$middle - $band / 2}] $strip_x2 [expr {$middle + $band / 2}]]]

    # Strip up the column gap from channel A to 90 um past the write channel
    # The placer is kept out of its part beside the write channel only after the global placement.
    lappend boxes [list met2 [list $strip_x1 $strip_y1 $strip_x2 $clear_y2]] \
        [list place [list $strip_x1 $strip_y1 $strip_x2 $strip_y2]] \
        [list clear [list $strip_x1 $strip_y2 $strip_x2 $clear_y2]]
    return $boxes
}

# Keep the reserved boxes from the placer
proc reserve_placement {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach entry [reserved_boxes $block] {
        lassign $entry kind box
        if {$kind eq "place"} {
            create_blockage -region [lmap value $box {expr {$value / double($dbu)}}]
        }
    }
}

# Keep cells out of the stretch above the strip, once the global placement has settled
# Legalization then moves the few cells that stand there, and the rest of the placement stays.
proc clear_above_strip {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach entry [reserved_boxes $block] {
        lassign $entry kind box
        if {$kind eq "clear"} {
            create_blockage -region [lmap value $box {expr {$value / double($dbu)}}]
        }
    }
}

# Keep the reserved boxes from the router, or give them back
proc reserve_routing {block} {
    set tech [ord::get_db_tech]
    foreach entry [reserved_boxes $block] {
        lassign $entry kind box
        if {$kind in {met2 met3}} {
            odb::dbObstruction_create $block [$tech findLayer $kind] {*}$box
        }
    }
    puts "reserve: [llength [$block getObstructions]] obstructions with the reserved tracks"
}

proc release_routing {block} {
    set reserved {}
    foreach entry [reserved_boxes $block] {
        lassign $entry kind box
        if {$kind in {met2 met3}} {
            lappend reserved [concat $kind $box]
        }
    }
    set released 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$key in $reserved} {
            odb::dbObstruction_destroy $obstruction
            incr released
        }
    }
    if {$released != [llength $reserved]} {
        error "reserve: released $released of [llength $reserved] reserved obstructions"
    }
    puts "reserve: $released reserved obstructions released"
}
