# Top-level floorplan

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir floorplan]]
file mkdir $results_dir

read_verilog [setting NETLIST $build_dir/synth/top/tsp.v]
link_design tsp
read_sdc $sdc_file
if {$dont_use ne ""} {
    set_dont_use $dont_use
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Put a macro's top edge 0.8 um above a multiple of 6.9 um
# The global router's cells are 6.9 um high, so the cell that holds the edge pins then lies almost
# wholly outside the macro and keeps its tracks.
proc sram_top {value direction} {
    set offset 0.8
    if {$direction eq "down"} {
        return [expr {[snap_down [expr {$value - $offset}] 6.9] + $offset}]
    }
    return [expr {[snap_up [expr {$value - $offset}] 6.9] + $offset}]
}

proc master_size {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no LEF for $name"
    }
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Find the copies of a master, ordered by the number in their instance name
proc instances_of {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp $pattern [$inst getName] -> index]} {
            error "[$inst getName] does not match $pattern"
        }
        lappend found [list $index $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

set road_maps [instances_of $road_map_cell {^u_road_map(\d+)[./]}]
set hit_buffers [instances_of $hit_buffer_cell {^u_hit_buffer(\d+)[./]}]
set quarters [instances_of $quarter_cell {^u_quarter(\d+)$}]
puts "Floorplan: [llength $road_maps] road maps, [llength $hit_buffers] hit buffers, [llength $quarters] partitions"
if {[llength $road_maps] != 4 || [llength $hit_buffers] != 4 || [llength $quarters] != 4} {
    error "expected four of each macro"
}

lassign [master_size $road_map_cell] map_width map_height
lassign [master_size $hit_buffer_cell] hit_width hit_height
lassign [master_size $quarter_cell] quarter_width quarter_height

# Strips and channels in um
set core_margin 10.0
set west_strip 60.0
set column_gap 80.0
set pair_channel 120.0
set write_channel 80.0
set north_strip 80.0
set register_area 150.0
set stack_gap 80.0
set south_strip 80.0
set keepout_size 200.0
# The gap between the west stack and the keep-out is the only way north on met1 to met4 west of the
# keep-out. At 25 um its global routes overflowed along its whole height.
set stack_clearance 45.0
set clock_lane 40.0
set block_channel 50.0
set south_band 170.0
set north_band 100.0
set east_margin 40.0
set east_lane 30.0
set vote_gap 100.0

# Derive the die width
# The keep-out sits at 60% of the width and must clear the west hit-buffer stack.
set column_east [expr {$west_strip + $map_width}]
set west_stack_x [expr {$column_east + $column_gap}]
set block_width [expr {2 * $quarter_width + $block_channel}]
set block_height [expr {2 * $quarter_height + $block_channel}]
set die_width [expr {($west_stack_x + $hit_width + $stack_clearance + $keepout_size / 2) / 0.6}]
set die_width [expr {max($die_width, $west_stack_x + $vote_gap + $block_width + $east_margin)}]
set die_width [snap_up $die_width 10.0]

# Derive the die height
# The keep-out sits at 40% of the height with the partition block north of it, and the road-map column must fit.
set die_height [expr {($keepout_size / 2 + $south_band + $block_height + $north_band) / 0.6}]
set die_height [snap_up $die_height 10.0]
while 1 {
    set core_top [expr {$die_height - $core_margin}]
    set map_tops {}
    set top [sram_top [expr {$core_top - $north_strip}] down]
    foreach gap [list $pair_channel $write_channel $pair_channel] {
        lappend map_tops $top
        set top [sram_top [expr {$top - $map_height - $gap}] down]
    }
    lappend map_tops $top
    set map_tops [lreverse $map_tops]
    set keepout_y [expr {0.4 * $die_height}]
    set block_y [snap_up [expr {$keepout_y + $keepout_size / 2 + $south_band}] 2.72]
    set north_row_y [snap_down [expr {$block_y + $quarter_height + $block_channel}] 0.68]
    set block_top [expr {$north_row_y + $quarter_height}]
    if {[lindex $map_tops 0] - $map_height - $core_margin >= $register_area
            && $core_top - $block_top >= $north_band} {
        break
    }
    set die_height [expr {$die_height + 10.0}]
}

# Make the outline and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/make_tracks.tcl
puts [format "Floorplan: die %.2f x %.2f um" $die_width $die_height]

# Place the road-map column
# Stacked R0, MX, R0, MX, so read data faces channel A (maps 0 and 1) and channel B (maps 2 and 3).
set orientations {R0 MX R0 MX}
foreach inst $road_maps top $map_tops orient $orientations {
    set y [expr {$top - $map_height}]
    place_macro -macro_name [$inst getName] -location [list $west_strip $y] -orientation $orient -exact
}

# Place the hit-buffer stacks
set keepout_x [expr {0.6 * $die_width}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
    [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]
# The east stack stands at the east edge of the core, behind a 30 um lane for its write pins, so the
# corridor east of the keep-out stays open between the readout and the south band. It is mirrored
# in x, so the read-address pins on the side of every hit buffer face the corridor.
set east_stack_x [snap_down [expr {$die_width - $core_margin - $east_lane - $hit_width}] 0.46]
set lower_top [sram_top [expr {$core_margin + $south_strip + $hit_height}] up]
set upper_top [sram_top [expr {$lower_top + $stack_gap + $hit_height}] up]
# Hit buffers 0 to 3 go to the west lower, east lower, west upper and east upper places. The lower
# ones take their writes along the register area and the south strip, the upper ones from the
# south band, so only pair 3's writes pass above the keep-out.
set stack_places [list \
    [list $west_stack_x $lower_top R0] [list $east_stack_x $lower_top MY] \
    [list $west_stack_x $upper_top MX] [list $east_stack_x $upper_top R180]]
foreach inst $hit_buffers place $stack_places {
    lassign $place x top orient
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $hit_height}]] -orientation $orient -exact
}
if {$west_stack_x + $hit_width + $stack_clearance > [lindex $keepout 0]} {
    error "west hit-buffer stack reaches the keep-out"
}

# Place the partitions
# Quarters run in phi order around the block's centre, so every inner corner meets it and neighbours face each other.
set block_x [snap_down [expr {$die_width - $east_margin - $block_width}] 0.92]
set east_column_x [snap_down [expr {$block_x + $quarter_width + $block_channel}] 0.92]
set quarter_places [list \
    [list $block_x $block_y R0] \
    [list $block_x $north_row_y MX] \
    [list $east_column_x $north_row_y R180] \
    [list $east_column_x $block_y MY]]
foreach inst $quarters place $quarter_places {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Fix the macros and report where they are
foreach inst [concat $road_maps $hit_buffers $quarters] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Floorplan: %-28s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Block the keep-out
# The monitor below allows no cells and no shapes from li1 to met4, while met5 may cross it.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region $keepout
foreach layer_name {li1 met1 met2 met3 met4} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
}
puts [format "Floorplan: keep-out %.2f %.2f %.2f %.2f" {*}$keepout]

# Cut the rows at the keep-out
# Rows within 2 um of it are split into a west and an east part, as at the macros, so no tap or rail
# lands inside or so close that the grid cannot reach it.
set row_halo 2.0
set cut_x1 [um [expr {$keepout_x1 - $row_halo}]]
set cut_y1 [um [expr {$keepout_y1 - $row_halo}]]
set cut_x2 [um [expr {$keepout_x2 + $row_halo}]]
set cut_y2 [um [expr {$keepout_y2 + $row_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} {
        continue
    }
    set name [$row getName]
    set site_master [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set spacing [$row getSpacing]
    set west_sites [expr {int(floor(($cut_x1 - $origin_x) / double($spacing)))}]
    set east_start [expr {$origin_x + int(ceil(($cut_x2 - $origin_x) / double($spacing))) * $spacing}]
    set east_sites [expr {([$box xMax] - $east_start) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site_master $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    odb::dbRow_create $block ${name}_east $site_master $east_start $origin_y $orient HORIZONTAL $east_sites $spacing
}

# Keep the placer out of the channel mouths
# Logic packed into the ends of the SRAM channels starves the wires that enter them.
set mouth 20.0
set channel_floors [lrange $map_tops 0 2]
set channel_ceilings {}
foreach inst [lrange $road_maps 1 3] {
    lappend channel_ceilings [expr {[[$inst getBBox] yMin] / double($dbu)}]
}
foreach bottom $channel_floors top $channel_ceilings {
    create_blockage -soft -region [list $west_strip $bottom [expr {$west_strip + $mouth}] $top]
    create_blockage -soft -region [list [expr {$column_east - $mouth}] $bottom $column_east $top]
}

# Keep the placer out of the column gap and its north mouth
# Beside the west stack the gap is the only way north from channel A and the register area.
# Logic packed at the mouth above the upper west hit buffer left its global routes a few tracks short.
create_blockage -soft -region [list $column_east [expr {$lower_top - $hit_height}] $west_stack_x [expr {$upper_top + $mouth}]]

# Keep the placer out of the stack gaps
# They carry the read data and the read address of the hit buffers to the corridor.
foreach x1 [list $west_stack_x $east_stack_x] {
    create_blockage -soft -region [list $x1 [expr {$lower_top}] [expr {$x1 + $hit_width}] [expr {$upper_top - $hit_height}]]
}

# Keep the placer off the way past the keep-out
# The gap between the west stack and the keep-out, and a 20 um ring round the keep-out, carry the
# corridor's wires north and west on met1 to met4. Logic packed up to the keep-out overflowed there.
set keepout_halo 20.0
create_blockage -soft -region [list [expr {$west_stack_x + $hit_width}] [expr {$keepout_y1 - $keepout_halo}] \
    $keepout_x1 [expr {$keepout_y2 + $keepout_halo}]]
create_blockage -soft -region [list [expr {$keepout_x1 - $keepout_halo}] [expr {$keepout_y1 - $keepout_halo}] \
    [expr {$keepout_x2 + $keepout_halo}] $keepout_y1]
create_blockage -soft -region [list [expr {$keepout_x1 - $keepout_halo}] $keepout_y2 \
    [expr {$keepout_x2 + $keepout_halo}] [expr {$keepout_y2 + $keepout_halo}]]
create_blockage -soft -region [list $keepout_x2 $keepout_y1 [expr {$keepout_x2 + $keepout_halo}] $keepout_y2]

# Keep the placer out of the block's channels
# They carry the candidates, the ghost bits and the clock, and the merge logic would otherwise crowd into them.
set block_east [expr {$east_column_x + $quarter_width}]
create_blockage -soft -region [list [expr {$block_x + $quarter_width}] $block_y $east_column_x $block_top]
create_blockage -soft -region [list $block_x [expr {$block_y + $quarter_height}] $block_east $north_row_y]

# Place pins
# Each pair's stub pins are spread over the height of its road map, so their wires reach channel A or B from both sides.
proc place_spread {ports layer edge from to} {
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $::die_width $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

foreach pair {0 1 2 3} inst $road_maps {
    set ports {}
    foreach layer [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend ports "stub_data\[[expr {32 * $layer + $bit}]\]"
        }
        lappend ports "stub_valid\[$layer\]"
    }
    set box [$inst getBBox]
    place_spread $ports met3 west [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set channel_a_middle [expr {([lindex $channel_floors 0] + [lindex $channel_ceilings 0]) / 2}]
place_pin -pin_name stub_strobe -layer met3 -location [list 0 $channel_a_middle] -force_to_die_boundary

# Put the record pins at the east end of the south band, above the east stack
set trk_ports [concat [bus trk_data 64] trk_valid]
place_spread $trk_ports met3 east $upper_top $block_y

# Put the register port below the road-map column
set register_ports [concat rst_n reg_rst_n reg_clk reg_req reg_write [bus reg_addr 12] [bus reg_wdata 32] \
    reg_ack reg_error [bus reg_rdata 32]]
place_spread $register_ports met2 south $west_strip $column_east

# Put the clock in its lane
# The H-tree trunk leaves the pin north, east of the keep-out. The pin is on met2, the layer that
# the pin check allows, and the trunk steps up to met4 beside it.
set lane_middle [expr {$keepout_x2 + $clock_lane / 2}]
place_pin -pin_name clk -layer met2 -location [list $lane_middle 0] -force_to_die_boundary

# Put scan east of the clock lane
# Quarter 1 takes its chains up the west strip and quarter 2 up the east margin to the north band,
# so their pins sit at the south-west and south-east corners.
set scan_ports {scan_en}
set west_scan_ports {}
set east_scan_ports {}
for {set chain 0} {$chain < 56} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain >= 10 && $chain < 20} {
        lappend west_scan_ports {*}$pair
    } elseif {$chain >= 20 && $chain < 30} {
        lappend east_scan_ports {*}$pair
    } else {
        lappend scan_ports {*}$pair
    }
}
place_spread $scan_ports met2 south [expr {$lane_middle + $clock_lane}] $east_stack_x
place_spread $west_scan_ports met2 south $core_margin $west_strip
place_spread $east_scan_ports met2 south [expr {$die_width - $core_margin - $east_lane}] [expr {$die_width - $core_margin}]

# Check that every port has a place
set unplaced 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$term getBPins]] == 0} {
        puts "Floorplan: no place for port [$term getName]"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced ports without a place"
}

# Report the pins on each edge
set edge_counts [dict create west 0 east 0 south 0 north 0]
foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= 0} {
            dict incr edge_counts west
        } elseif {[$box xMax] >= [um $die_width]} {
            dict incr edge_counts east
        } elseif {[$box yMin] <= 0} {
            dict incr edge_counts south
        } else {
            dict incr edge_counts north
        }
    }
}
dict for {edge count} $edge_counts {
    set length [expr {$edge in {west east} ? $die_height : $die_width}]
    puts [format "Floorplan: %-5s edge %3d pins on %.0f um" $edge $count $length]
}

# Add taps
# Rows are cut 2 um around the macros, and pieces too short for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x 2 -halo_width_y 2

# Save
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
puts "Floorplan: written $results_dir/floorplan.odb"
