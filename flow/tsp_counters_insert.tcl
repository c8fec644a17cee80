# Layer counters: insertion into the routed top

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
source [file join $flow_dir scan.tcl]
set results_dir [setting STAGE_DIR $build_dir/eco/layer_counters/insert]
file mkdir $results_dir

read_scenes final
set db [ord::get_db]
set block [ord::get_db_block]

# Take the fillers out and note the cells and nets of release 1.0
remove_fillers
set old_insts [instance_names]

# Note the nets with wires on met5, which the ECO may not route again
# Release 1.0's met5 and via4 must stay exactly as they are, so no such net may gain or lose a pin.
set met5_nets {}
set file [open $env(ECO_BLOCKAGES).nets]
foreach name [split [string trim [read $file]] \n] {
    dict set met5_nets $name 1
}
close $file
set old_places {}
foreach inst [$block getInsts] {
    dict set old_places [$inst getName] [$inst getOrigin]
}
set old_nets {}
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}
global_route -start_incremental

# Hold every cell of release 1.0, and any others given, in place for the placers
proc hold_old_cells {{others {}}} {
    set ::held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::old_insts [$inst getName]] || [lsearch -exact $others $inst] >= 0} {
            lappend ::held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_old_cells {} {
    foreach {inst status} $::held {
        $inst setPlacementStatus $status
    }
}

# Stop if any cell of release 1.0 has left its place
proc check_old_places {label} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::old_places $name] && [dict get $::old_places $name] ne [$inst getOrigin]} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "insert: [llength $moved] cells of release 1.0 moved when $label, such as [lrange $moved 0 4]"
    }
    puts "insert: no cell of release 1.0 moved when $label"
}

# Return the instance pin named INST/PIN
proc find_pin {path} {
    set slash [string last / $path]
    set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "insert: no instance for $path"
    }
    set pin [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$pin eq "NULL"} {
        error "insert: no pin $path"
    }
    return $pin
}

# Return the centre of an instance in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}] \
                 [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]]
}

# Return a net of the inserted logic, made on first use
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Return an instance name as the database holds names that the netlist reader gave
# Brackets in an instance name are escaped, as in release 1.0's register names, so that the DEF
# and the netlists that are written from it name each new register as synthesis does.
proc instance_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

# Read the inserted cells and their connections
set file [open $env(ECO_CELLS)]
set lines [split [string trim [read $file]] \n]
close $file
set new_cells {}
set new_flops {}
set sources {}
set drives {}
set clock_pins {}
foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields kind name master_name
            set name [instance_name $name]
            # A flip-flop is made as its scan twin at once
            regsub {__df} $master_name {__sdf} master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
                error "insert: cannot make $name of $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            if {[string match *__sdf* $master_name]} {
                lappend new_flops $inst
            }
        }
        net {
            lassign $fields kind name pin net_name
            [[$block findInst [instance_name $name]] findITerm $pin] connect [eco_net $net_name]
        }
        port {
            lassign $fields kind name pin port port_kind target
            set iterm [[$block findInst [instance_name $name]] findITerm $pin]
            switch $port_kind {
                clock { lappend clock_pins $iterm }
                pin { dict lappend sources $target $iterm }
                drive {
                    $iterm connect [eco_net eco_$port]
                    dict set drives $target $iterm
                }
            }
        }
        default {
            error "insert: unreadable line $line"
        }
    }
}
puts "insert: [llength $new_cells] cells, [llength $new_flops] flip-flops"

# Tap the signals of release 1.0
# A signal from a register gets a buffer beside it, so that the new wire can be repaired apart from
# the register's own net. The next state in front of a response register is read where it is. The
# gate that joins the scan enable into the counters' reset sits by the tap, because case analysis
# holds the enable still, so that no repair on routed wires sees that wire's slew.
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set tap_count 0
set anchored {}
dict for {target loads} $sources {
    set source [find_pin $target]
    set net [$source getNet]
    if {$net eq "NULL"} {
        error "insert: $target has no net"
    }
    if {[dict exists $met5_nets [$net getName]]} {
        error "insert: $target is on [$net getName], which has wires on met5"
    }
    if {[[$source getMTerm] getName] eq "D"} {
        foreach load $loads {
            $load connect $net
            dict set anchored [[$load getInst] getName] [$source getInst]
        }
        continue
    }
    set name eco_tap_[incr tap_count]
    set tap [odb::dbInst_create $block $buffer_master $name]
    lappend new_cells $tap
    [$tap findITerm A] connect $net
    set tap_net [odb::dbNet_create $block ${name}_net]
    [$tap findITerm X] connect $tap_net
    foreach load $loads {
        $load connect $tap_net
        if {[[$source getMTerm] getName] eq "SCE"} {
            dict set anchored [[$load getInst] getName] [$source getInst]
        }
    }
    lassign [inst_centre [$source getInst]] x y
    $tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# Put the new next state on the response registers' D pins
set rewired_nets {}
dict for {target driver} $drives {
    set pin [find_pin $target]
    lappend rewired_nets [[$pin getNet] getName]
    $pin disconnect
    $pin connect [$driver getNet]
}
puts "insert: $tap_count taps, [dict size $drives] D pins rewired"

# Give the new scan flip-flops their enable
# It reaches them through a buffer of their own from the existing tree.
set enable_source [find_pin [lsearch -inline -glob [dict keys $sources] */SCE]]
if {[dict exists $met5_nets [[$enable_source getNet] getName]]} {
    error "insert: the scan enable at [[$enable_source getInst] getName] has wires on met5"
}
set enable_tap [odb::dbInst_create $block $buffer_master eco_scan_enable]
lappend new_cells $enable_tap
[$enable_tap findITerm A] connect [$enable_source getNet]
set enable_net [odb::dbNet_create $block eco_scan_enable_net]
[$enable_tap findITerm X] connect $enable_net
lassign [inst_centre [$enable_source getInst]] x y
$enable_tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
foreach inst $new_flops {
    [$inst findITerm SCE] connect $enable_net
}

# Seed the new cells' places
# The accept bits sit beside their valid registers, the counters in the free rows of the channel
# west of the response register, a column for each bit and a row for each layer, and read_stubs by
# the response register.
set counter_x0 [setting ECO_COUNTER_X 150.0]
set counter_y0 [setting ECO_COUNTER_Y 765.0]
set response [lindex [dict keys $drives] 0]
foreach inst $new_flops {
    set name [$inst getName]
    if {[regexp {^u_input\.layer_accept\\?\[(\d+)\\?\]} $name -> layer]} {
        lassign [inst_centre [$block findInst "u_input.valid_q\[$layer\]\$_DFF_P_"]] x y
        set y [expr {$y + 6.0}]
    } elseif {[regexp {^u_config\.layer_stubs\\?\[(\d+)\\?\]} $name -> index]} {
        set layer [expr {$index / 32}]
        set bit [expr {$index % 32}]
        set x [expr {$counter_x0 + 12.0 * $bit}]
        set y [expr {$counter_y0 + 12.0 * $layer}]
    } else {
        lassign [inst_centre [[find_pin $response] getInst]] x y
        set x [expr {$x - 10.0}]
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# Move each gate to the centre of what it connects, a few rounds
set gates {}
foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] < 0 && ![string match eco_tap_* [$inst getName]]
        && [$inst getName] ne "eco_scan_enable"} {
        lappend gates $inst
    }
}
foreach gate $gates {
    $gate setLocation [ord::microns_to_dbu [expr {$counter_x0 + 240.0}]] [ord::microns_to_dbu [expr {$counter_y0 + 45.0}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach gate $gates {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $gate} continue
                lassign [inst_centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            $gate setLocation [ord::microns_to_dbu [expr {$sum_x / $count}]] [ord::microns_to_dbu [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}

# Put each gate on a D pin, and each gate that reads a register's old next state, beside that register
# The old next state's net may not grow, since it keeps its driver of release 1.0.
dict for {target driver} $drives {
    set register [[find_pin $target] getInst]
    dict set anchored [[$driver getInst] getName] $register
}
dict for {name register} $anchored {
    lassign [inst_centre $register] x y
    [$block findInst $name] setLocation [ord::microns_to_dbu [expr {$x - 3.0}]] [ord::microns_to_dbu $y]
}

# Keep the new cells from under the lower wires of the nets on met5
# Those nets are held as they are while the changed nets are routed, so their li1 and met1 wires
# cannot move out of the way of a new cell's pins. Each shape, with 0.2 um around it, blocks
# placement until the new cells are placed.
set wire_blockages {}
set file [open $env(ECO_BLOCKAGES)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line x1 y1 x2 y2
    lappend wire_blockages [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$x1 - 0.2}]] \
        [ord::microns_to_dbu [expr {$y1 - 0.2}]] [ord::microns_to_dbu [expr {$x2 + 0.2}]] [ord::microns_to_dbu [expr {$y2 + 0.2}]]]
}
close $file
puts "insert: [llength $wire_blockages] placement blockages over the lower wires of the nets on met5"

# Legalize the new cells beside their seeds, with every cell of release 1.0 held
# The taps and the gates on the old next states are then held too, beside their registers.
set_placement_padding -masters $tie_cell -left 1 -right 1
hold_old_cells
detailed_placement
release_old_cells
check_old_places legalized
set anchors {}
foreach inst $new_cells {
    if {[string match eco_tap_* [$inst getName]] || [$inst getName] eq "eco_scan_enable"
        || [dict exists $anchored [$inst getName]]} {
        lappend anchors $inst
    }
}

# Fence the counters and their logic in the west of the channel
# The response register sits where the channel meets the column gap, whose routes were crowded in
# release 1.0, and met5 is closed to the new wires, so only the read data, the gating and the taps
# may come near it. The accept bits, the taps, read_stubs and the gates on the D pins stay free.
lassign [setting ECO_FENCE "150 757 540 870"] fence_x0 fence_y0 fence_x1 fence_y1
set region [odb::dbRegion_create $block counters]
odb::dbBox_create $region [ord::microns_to_dbu $fence_x0] [ord::microns_to_dbu $fence_y0] \
    [ord::microns_to_dbu $fence_x1] [ord::microns_to_dbu $fence_y1]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region counters]
set drive_cells $anchored
set fenced 0
foreach inst $new_cells {
    set name [$inst getName]
    if {[string match eco_tap_* $name] || [string match eco_scan_enable $name] || [string match u_input.* $name]
        || [string match u_config.read_stubs* $name] || [dict exists $drive_cells $name]} continue
    $group addInst $inst
    incr fenced
}
puts "insert: $fenced cells fenced in x $fence_x0 to $fence_x1 um, y $fence_y0 to $fence_y1 um"

# Place the other new cells
# The global placer starts from the seeds and spreads the new cells to a low density, so that their
# wires find room. The fence goes before the detailed placer, which moves every cell that is not in
# a fence's group out of it, held ones too.
hold_old_cells $anchors
global_placement -incremental -density [setting ECO_DENSITY 0.45] -skip_io
odb::dbRegion_destroy $region
detailed_placement
release_old_cells
check_old_places placed

# Report where the new cells went
set spread {}
foreach inst $new_cells {
    lassign [inst_centre $inst] x y
    foreach {key value} [list x_low $x x_high $x y_low $y y_high $y] {
        if {![dict exists $spread $key]} { dict set spread $key $value }
    }
    dict set spread x_low [expr {min([dict get $spread x_low], $x)}]
    dict set spread x_high [expr {max([dict get $spread x_high], $x)}]
    dict set spread y_low [expr {min([dict get $spread y_low], $y)}]
    dict set spread y_high [expr {max([dict get $spread y_high], $y)}]
}
puts [format "insert: new cells placed in x %.0f to %.0f um, y %.0f to %.0f um" \
    [dict get $spread x_low] [dict get $spread x_high] [dict get $spread y_low] [dict get $spread y_high]]
foreach inst [lrange $new_flops 0 3] {
    puts "insert: [$inst getName] at [inst_centre $inst]"
}

# Clock the new flip-flops from the tree's leaf level
# Release 1.0 has few flops in these rows of the channel, and no leaf buffer with room lies near
# the counters: the nearest leaves sit by the response register, 100 to 500 um east, with 8 to 14
# sinks each. The accept bits and read_stubs, which lie by such leaves, join the nearest leaf
# buffer. The counters get leaf buffers of their own, one for each group of about 22 flops, driven
# from the net that feeds the nearest leaf buffer in the same channel, so that they are siblings of
# the existing leaves and their wires cross no SRAM. Both that leaf and its net's driver lie in the
# channel: a net of the tree that comes down through the column gap from the north would be routed
# again round the crowded gap, and its slew would not hold. Each leaf buffer sits among its flops,
# so that their clock slew stays within sign-off's 150 ps at the typical corner (leaf buffers
# beside the sibling, 200 to 430 um from their flops, gave 237 ps), and a repeater beside the
# sibling drives the wire to it and its neighbouring group's, with one more every 600 um beyond;
# the tree's own net gains only that repeater's pin. Both are strong buffers, because each stage follows the slow edge of the
# tree's net: two repeaters every 200 um had made the counters the latest flops of the die, 0.8 ns
# after the rest, and a weaker repeater and leaf buffer left them 0.7 ns late. No net of the tree
# takes more than twelve of them, since each one delays the leaves beside it.
set leaf_limit [setting ECO_LEAF_LOADS 2]
set parent_limit [setting ECO_PARENT_LOADS 12]
set repeat_distance [setting ECO_REPEAT_DISTANCE 600.0]
set sibling_box [setting ECO_SIBLING_BOX "0 740 830 900"]
set repeater_master [$db findMaster [setting ECO_REPEATER sky130_fd_sc_hd__clkbuf_16]]
set parents {}
set group_size [setting ECO_LEAF_GROUP 22]
set clock_buffer_master [$db findMaster [setting ECO_LEAF_BUFFER sky130_fd_sc_hd__clkbuf_16]]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || ![dict exists $old_nets [$net getName]]} continue
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
    set parent [[$driver findITerm A] getNet]
    if {[dict exists $met5_nets [$net getName]] || [dict exists $met5_nets [$parent getName]]} continue
    set sink [lindex [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    if {$sink eq "" || [scan_clock_source $sink] ne "clk"} continue
    set parent_point {}
    foreach pin [$parent getITerms] {
        if {[$pin isOutputSignal]} {
            set parent_point [inst_centre [$pin getInst]]
        }
    }
    dict set leaves [$net getName] [list 0 [inst_centre $driver] $parent $parent_point]
}
puts "insert: [dict size $leaves] leaf nets of clk"

# Return the leaf net whose buffer lies nearest a point, among those with room
proc nearest_leaf {x y limit {parent_limit 0} {box {}}} {
    set best ""
    set best_distance 1e9
    dict for {name value} $::leaves {
        lassign $value added point parent parent_point
        if {$added >= $limit} continue
        if {$box ne ""} {
            # The leaf and the buffer that drives its net both lie in the box
            lassign $box x0 y0 x1 y1
            lassign $point px py
            if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
            lassign $parent_point px py
            if {$px eq "" || $px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
        }
        if {$parent_limit > 0 && [dict exists $::parents [$parent getName]]
            && [dict get $::parents [$parent getName]] >= $parent_limit} continue
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "insert: no leaf of clk has room near $x $y"
    }
    return [list $best $best_distance]
}

set counter_flops {}
set leaf_report {}
foreach inst $new_flops {
    if {![string match u_config.layer_stubs* [$inst getName]]} {
        lassign [inst_centre $inst] x y
        lassign [nearest_leaf $x $y $leaf_limit] name distance
        [$inst findITerm CLK] connect [$block findNet $name]
        dict set leaves $name [lreplace [dict get $leaves $name] 0 0 [expr {[lindex [dict get $leaves $name] 0] + 1}]]
        lappend leaf_report [format "%s %s %.0f" [$inst getName] $name $distance]
    } else {
        lappend counter_flops $inst
    }
}
set counter_flops [lsort -command [list apply {{a b} {
    lassign [inst_centre $a] ax ay
    lassign [inst_centre $b] bx by
    set column_a [expr {int($ax / 60.0)}]
    set column_b [expr {int($bx / 60.0)}]
    if {$column_a != $column_b} { return [expr {$column_a - $column_b}] }
    return [expr {$ay > $by ? 1 : ($ay < $by ? -1 : 0)}]
}}] $counter_flops]
set clock_buffers {}
# Return the centre of a list of instances
proc centre_of {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Each repeater chain feeds two neighbouring groups, so that the tree's net takes half as many pins
set pair_size [expr {2 * $group_size}]
for {set start 0} {$start < [llength $counter_flops]} {incr start $pair_size} {
    set pair [lrange $counter_flops $start [expr {$start + $pair_size - 1}]]
    lassign [centre_of $pair] x y
    lassign [nearest_leaf $x $y 1000 $parent_limit $sibling_box] sibling distance
    lassign [lindex [dict get $leaves $sibling] 1] sibling_x sibling_y
    set parent [lindex [dict get $leaves $sibling] 2]
    dict incr parents [$parent getName]
    set stages [expr {max(1, int(ceil($distance / $repeat_distance)) - 1)}]
    set chain_index [llength $clock_buffers]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set repeater [odb::dbInst_create $block $repeater_master eco_clock_repeater_${chain_index}_$stage]
        lappend new_cells $repeater
        $repeater setLocation [ord::microns_to_dbu [expr {$sibling_x + $share * ($x - $sibling_x)}]] \
            [ord::microns_to_dbu [expr {$sibling_y + $share * ($y - $sibling_y)}]]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $parent
        set parent [odb::dbNet_create $block [$repeater getName]_net]
        $parent setSigType CLOCK
        [$repeater findITerm X] connect $parent
    }
    for {set first 0} {$first < [llength $pair]} {incr first $group_size} {
        set group [lrange $pair $first [expr {$first + $group_size - 1}]]
        lassign [centre_of $group] group_x group_y
        set name eco_clock_leaf_[llength $clock_buffers]
        set buffer [odb::dbInst_create $block $clock_buffer_master $name]
        lappend new_cells $buffer
        lappend clock_buffers $buffer
        $buffer setLocation [ord::microns_to_dbu $group_x] [ord::microns_to_dbu $group_y]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach inst $group {
            [$inst findITerm CLK] connect $net
        }
        lappend leaf_report [format "%s beside %s %.0f, %d flops, %d repeaters" $name $sibling $distance [llength $group] $stages]
    }
}
foreach pin $clock_pins {
    if {[$pin getNet] eq "NULL"} {
        error "insert: [[$pin getInst] getName] has no clock"
    }
}
set file [open $results_dir/clock.txt w]
puts $file [join $leaf_report \n]
close $file
puts "insert: [llength $clock_buffers] leaf buffers for the counters, the rest on [llength [lsearch -all $leaf_report *clknet*]] leaves"

# The way round hit buffer 2
# The column gap between the road maps and the hit buffers has no vertical track left beside hit
# buffer 2, where it meets the channel of the response register: in the routed top of release 1.0
# the wires of the SRAMs' pins fill it. A new net from that channel to the logic east of the hit
# buffers is led south through the gap and east through the channel between hit buffers 0 and 2,
# by repeaters at three waypoints, so that the repairs size it by the wire that the router can build
# there. Without them the router took such nets round hit buffer 2 from the north and the east,
# 2.5 mm for 0.2 mm, past the repair buffers that were placed on the straight line.
proc macro_box {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lassign [macro_box u_road_map0.u_macro] - - gap_x0 -
lassign [macro_box u_hit_buffer2.u_macro] gap_x1 channel_y1 hb2_x1 hb2_y1
lassign [macro_box u_hit_buffer0.u_macro] - - - channel_y0
set corridor_y [expr {($channel_y0 + $channel_y1) / 2.0}]
set corridor_points [list [list [expr {($gap_x0 + $gap_x1) / 2.0}] [expr {$channel_y1 + 80.0}] gap] \
                          [list [expr {($gap_x1 + $hb2_x1) / 2.0}] $corridor_y channel] \
                          [list [expr {$hb2_x1 + 25.0}] $corridor_y east]]
set corridor_north [list [expr {$hb2_x1 + 25.0}] [expr {$hb2_y1 + 15.0}] north]

# Return the side of hit buffer 2 that a point lies on: the channel and gap west of it, the logic
# east of it, or elsewhere
proc side {x y} {
    if {$x < $::gap_x1 && $y > $::channel_y0 && $y < $::hb2_y1} { return west }
    if {$x >= $::hb2_x1} { return east }
    if {$x >= $::gap_x0 && $y >= $::hb2_y1} { return north }
    return other
}

# Return the length of the wire between two points, by the corridor where it leads
proc wire_length {x0 y0 x1 y1} {
    set sides [lsort [list [side $x0 $y0] [side $x1 $y1]]]
    if {$sides ni {{east west} {north west}}} {
        return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {[side $x0 $y0] ne "west"} {
        lassign [list $x0 $y0 $x1 $y1] x1 y1 x0 y0
    }
    set length 0.0
    set points $::corridor_points
    if {$sides eq {north west}} {
        lappend points $::corridor_north
    }
    foreach point $points {
        lassign $point px py -
        set length [expr {$length + abs($px - $x0) + abs($py - $y0)}]
        lassign $point x0 y0
    }
    return [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Stitch the new flip-flops into the chains of clk
# The new flops are cut into one run for each chain, and each run goes into a chain of its own,
# so that no chain grows by more than 20.
set chains {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set flops {}
    set links {}
    while {[llength $flops] <= $top_chain_limit} {
        # Follow buffers and inverters to the next scan input
        set next ""
        set frontier [list $net]
        set seen {}
        while {[llength $frontier] > 0 && $next eq ""} {
            set current [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            dict set seen [$current getName] 1
            foreach load [$current getITerms] {
                if {![$load isInputSignal]} continue
                set mterm [[$load getMTerm] getName]
                set cell [$load getInst]
                if {$mterm eq "SCD"} {
                    set next [list $load $current]
                    break
                }
                set signals [lmap pin [$cell getITerms] {expr {[$pin getSigType] eq "SIGNAL" ? $pin : [continue]}}]
                set output [$cell findITerm X]
                if {$output eq "NULL"} {
                    set output [$cell findITerm Y]
                }
                if {$mterm eq "A" && $output ne "NULL" && [llength $signals] == 2} {
                    set out [$output getNet]
                    if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
                        lappend frontier $out
                    }
                }
            }
        }
        if {$next eq ""} break
        lassign $next load feed
        set flop [$load getInst]
        lappend flops $flop
        lappend links $feed
        set net [[$flop findITerm Q] getNet]
    }
    if {[llength $flops] == 0} continue
    if {[scan_clock_source [[lindex $flops 0] findITerm CLK]] ne "clk"} continue
    dict set chains $index [list $flops $links]
}
puts "insert: [dict size $chains] chains of clk, [join [lmap {k v} $chains {llength [lindex $v 0]}] { }] flops"

# Cut the new flops into runs
# The accept bits of layers 0 to 3 and of layers 4 to 7 form a run each, since they lie apart from
# the counters. The rest are cut along a snake through their places.
set accept_runs [list {} {}]
set counter_flops {}
foreach inst $new_flops {
    if {[regexp {^u_input\.layer_accept\\?\[(\d+)\\?\]} [$inst getName] -> layer]} {
        lset accept_runs [expr {$layer / 4}] [concat [lindex $accept_runs [expr {$layer / 4}]] $inst]
    } else {
        lappend counter_flops $inst
    }
}
set ordered [lsort -command [list apply {{a b} {
    lassign [inst_centre $a] ax ay
    lassign [inst_centre $b] bx by
    set row_a [expr {int($ay / 11.0)}]
    set row_b [expr {int($by / 11.0)}]
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    if {$row_a % 2} { return [expr {$bx > $ax ? 1 : ($bx < $ax ? -1 : 0)}] }
    return [expr {$ax > $bx ? 1 : ($ax < $bx ? -1 : 0)}]
}}] $counter_flops]
set chain_count [dict size $chains]
set runs $accept_runs
set run_count [expr {$chain_count - [llength $accept_runs]}]
set start 0
for {set index 0} {$index < $run_count} {incr index} {
    set size [expr {([llength $ordered] - $start) / ($run_count - $index)}]
    lappend runs [lrange $ordered $start [expr {$start + $size - 1}]]
    incr start $size
}

# Give each run the free chain where it adds the least wire
# A link is cut where the run's ends lie close to the two flops of the link. A link whose feed is a
# flop's own output costs more, since that net also carries the flop's function, often on a
# critical path; a feed through the chain's buffers carries scan alone.
set link_penalty [setting ECO_FUNCTIONAL_LINK_PENALTY 300.0]
set scan_buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set free_chains [dict keys $chains]
set stitched {}
foreach run $runs {
    lassign [inst_centre [lindex $run 0]] first_x first_y
    lassign [inst_centre [lindex $run end]] last_x last_y
    set best ""
    set best_cost 1e9
    foreach index $free_chains {
        lassign [dict get $chains $index] flops links
        for {set position 0} {$position < [llength $flops] - 1} {incr position} {
            lassign [inst_centre [lindex $flops $position]] px py
            lassign [inst_centre [lindex $flops [expr {$position + 1}]]] sx sy
            set cost [expr {[wire_length $px $py $first_x $first_y] + [wire_length $sx $sy $last_x $last_y]}]
            if {$cost >= $best_cost} continue
            set feed [[[lindex $flops [expr {$position + 1}]] findITerm SCD] getNet]
            if {[dict exists $met5_nets [$feed getName]]} continue
            foreach pin [$feed getITerms] {
                if {[$pin isOutputSignal] && [[$pin getMTerm] getName] eq "Q"} {
                    set cost [expr {$cost + $link_penalty}]
                }
            }
            if {$cost < $best_cost} {
                set best [list $index $position]
                set best_cost $cost
            }
        }
    }
    lassign $best index position
    set free_chains [lsearch -all -inline -not -exact $free_chains $index]
    lassign [dict get $chains $index] flops links
    lappend link_costs [format %.0f $best_cost]

    # Splice the run in between the flop and its successor
    # A buffer at each end carries the long scan wire, so that neither flop's own net grows.
    set successor [[lindex $flops [expr {$position + 1}]] findITerm SCD]
    set feed [$successor getNet]
    $successor disconnect
    lappend rewired_nets [$feed getName]
    set entry [odb::dbInst_create $block $scan_buffer_master eco_scan_entry_$index]
    set exit [odb::dbInst_create $block $scan_buffer_master eco_scan_exit_$index]
    lappend new_cells $entry $exit
    [$entry findITerm A] connect $feed
    set previous [odb::dbNet_create $block eco_scan_entry_${index}_net]
    [$entry findITerm X] connect $previous
    foreach flop $run {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    [$exit findITerm A] connect $previous
    set exit_net [odb::dbNet_create $block eco_scan_exit_${index}_net]
    [$exit findITerm X] connect $exit_net
    $successor connect $exit_net
    lassign [inst_centre [lindex $flops $position]] x y
    $entry setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    lassign [inst_centre [lindex $run end]] x y
    $exit setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $entry setPlacementStatus PLACED
    $exit setPlacementStatus PLACED
    set length [expr {[llength $flops] + [llength $run]}]
    if {$length > $top_chain_limit} {
        error "insert: chain $index would hold $length flops"
    }
    lappend stitched "$index:$length"
}
puts "insert: chains after stitching [join $stitched { }]"

# Write the chain report of release 1.0 with the new lengths
# Each run goes in between two flops of its chain, so the first and last flops stay.
set file [open [setting CHAINS_REPORT $build_dir/tsp/place/chains.txt]]
set chain_lines [split [string trim [read $file]] \n]
close $file
set file [open $results_dir/chains.txt w]
puts $file [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    lassign $line clock chain flops first last
    foreach entry $stitched {
        lassign [split $entry :] index length
        if {$index == $chain} {
            set flops $length
        }
    }
    puts $file [format "%-8s %5d  %5d  %s  %s" $clock $chain $flops $first $last]
}
close $file
puts "insert: wire added by each splice, in um with penalties [join $link_costs { }]"

# Lead the new nets between the channel and the east through the corridor
# Each net whose driver and loads lie on the two sides gets a repeater at each waypoint, in the
# order from the driver, and its loads on the far side move to the last one. The repeaters of
# different nets are spread along each waypoint's stretch, so that their pins do not crowd.
set corridor_master [$db findMaster [setting ECO_CORRIDOR_BUFFER sky130_fd_sc_hd__buf_6]]
set corridor_slack [setting ECO_CORRIDOR_SLACK 2.0]
set corridor_nets {}
foreach net [$block getNets] {
    if {[dict exists $old_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} continue
    set driver_side [side {*}[inst_centre [$driver getInst]]]
    if {$driver_side ni {west east north}} continue
    # Between the channel and the north of hit buffer 2 the way round is 1.5 mm longer than the
    # way through the gap, so only nets with slack to spare take it; the gap holds about nine new
    # nets beside the wires of release 1.0.
    # A driver whose name the timer cannot match counts as having no slack to spare
    if {[catch {get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max} slack]} {
        set slack 0.0
    }
    set far {}
    foreach load $loads {
        set load_side [side {*}[inst_centre [$load getInst]]]
        set sides [lsort [list $driver_side $load_side]]
        if {$sides eq {east west} || ($sides eq {north west} && $slack > $corridor_slack)} {
            lappend far $load
        }
    }
    if {[llength $far] > 0} {
        lappend corridor_nets [list $net $driver_side [side {*}[inst_centre [[lindex $far 0] getInst]]] $far]
    }
}
set corridor_count [llength $corridor_nets]
set corridor_cells 0
set corridor_repeaters {}
set index 0
foreach entry $corridor_nets {
    lassign $entry net driver_side load_side far
    set points $corridor_points
    if {"north" in [list $driver_side $load_side]} {
        lappend points $corridor_north
    }
    if {$driver_side ne "west"} {
        set points [lreverse $points]
    }
    set spread [expr {$corridor_count > 1 ? double($index) / ($corridor_count - 1) - 0.5 : 0.0}]
    set current $net
    set stage 0
    foreach point $points {
        lassign $point x y waypoint
        # The gap's waypoint spreads along the gap, the channel's along the channel, the last one
        # along the east end of the channel
        switch $waypoint {
            gap { set y [expr {$y + 100.0 * $spread}] }
            channel { set x [expr {$x + 300.0 * $spread}] }
            east { set y [expr {$y + 60.0 * $spread}] }
            north { set x [expr {$x + 20.0 * $spread}] }
        }
        set repeater [odb::dbInst_create $block $corridor_master eco_corridor_${index}_$stage]
        lappend new_cells $repeater
        incr corridor_cells
        $repeater setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $repeater setPlacementStatus PLACED
        lappend corridor_repeaters $repeater
        [$repeater findITerm A] connect $current
        set current [odb::dbNet_create $block eco_corridor_${index}_${stage}_net]
        [$repeater findITerm X] connect $current
        incr stage
    }
    foreach load $far {
        $load disconnect
        $load connect $current
    }
    incr index
}
puts "insert: $corridor_count nets led round hit buffer 2 by $corridor_cells repeaters"
# The repairs may neither move nor remove them
foreach repeater $corridor_repeaters {
    $repeater setDoNotTouch 1
}
hold_old_cells
detailed_placement
release_old_cells
check_old_places "the repeaters were legalized"

# Keep release 1.0 as it is while repairing
# Only the new cells and nets may be sized or buffered.
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $old_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Repair the new nets and paths
# The cells of release 1.0 stay held throughout, since the repairs make room by shifting
# neighbours otherwise.
hold_old_cells
estimate_parasitics -placement
report_scenes inserted $results_dir/inserted.slack
report_checks -path_delay max -path_group clk -group_path_count 10 -fields {slew cap fanout} -digits 3 > $results_dir/inserted_paths.rpt

# Slew and load are repaired with margins, since routes by the response register go round the
# crowded edges and come out longer than estimated. The case analysis is lifted meanwhile, so that
# nets that it holds still, as the counters' reset in shift mode, are repaired too.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [all_inputs]
}
repair_design -slew_margin [setting ECO_SLEW_MARGIN 40] -cap_margin [setting ECO_CAP_MARGIN 20] {*}[repair_design_options]
read_mode_constraints
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
lassign [new_cells $before] hold_count hold_area
detailed_placement
release_old_cells
foreach blockage $wire_blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement
check_old_places repaired
estimate_parasitics -placement
report_scenes repaired $results_dir/repaired.slack
report_checks -path_delay max -path_group clk -group_path_count 10 -fields {slew cap fanout} -digits 3 > $results_dir/repaired_paths.rpt
report_checks -path_delay min -path_group clk -group_path_count 10 -fields {slew cap fanout} -digits 3 > $results_dir/repaired_hold.rpt
puts [format "insert: %d hold cells, %.1f um2" $hold_count $hold_area]

# Route the changed nets globally
# Every net with a new or moved pin loses its wires, and all of them stay below met5.
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    if {![dict exists $old_nets [$net getName]]} {
        lappend routed_nets $net
    }
}
set changed {}
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[dict exists $old_nets [$net getName]]} {
            dict set changed [$net getName] 1
        }
    }
}
foreach name $rewired_nets {
    dict set changed $name 1
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend routed_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
keep_nets_below $routed_nets met4
global_route -end_incremental -allow_congestion -congestion_report_file $results_dir/congestion.rpt
set overflow [overflow_edges $results_dir/congestion.rpt]
puts "insert: [llength $routed_nets] nets to route, [dict size $changed] of them from release 1.0, $overflow gcell edges overflow"

# Free the cells and nets again
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Save the stage with its lists
lassign [new_cells $old_insts] added_count added_area
set file [open $results_dir/insert.txt w]
puts $file [format "added %d cells, %.1f um2\nhold cells %d, %.1f um2\nrouted nets %d\nrerouted nets of release 1.0 %d\noverflow %d" \
    $added_count $added_area $hold_count $hold_area [llength $routed_nets] [dict size $changed] $overflow]
close $file
set file [open $results_dir/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open $results_dir/old_cells.txt w]
puts $file [join [lsort [dict keys $old_insts]] \n]
close $file
set file [open $results_dir/new_cells.txt w]
puts $file [join [lsort [lmap inst [$block getInsts] {expr {[dict exists $old_insts [$inst getName]] ? [continue] : [$inst getName]}}]] \n]
close $file
set file [open $results_dir/routed_nets.txt w]
puts $file [join [lsort [lmap net $routed_nets {$net getName}]] \n]
close $file
write_db $results_dir/insert.odb
write_def $results_dir/insert.def
