# Top-level clock H-tree

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir htree]]
file mkdir $results_dir

read_stage place

# Estimate the wires as extraction will see them
# The tree is balanced on these estimates, and the plain wire values miss the coupling in the
# crowded corridor and channels.
source $env(LAYOUT_HOOKS)
estimate_like_extraction $env(RC_RULES_DIR)/rules.openrcx.sky130A.[dict get $rc_rules ss_100C_1v60].calibre

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 350.0

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Find the clock pin, the taps and the channels
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set lane_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMax]]
set taps {}
set quarter_boxes {}
set stack_top 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master_name eq $quarter_cell} {
        lassign [[$inst findITerm clk] getAvgXY] found x y
        lappend taps [list [$inst getName] [microns $x] [microns $y]]
        lappend quarter_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$master_name eq $hit_buffer_cell} {
        set stack_top [expr {max($stack_top, [microns [$box yMax]])}]
    }
}
if {[llength $taps] != 4} {
    error "expected four partition taps, found [llength $taps]"
}
set xs [lsort -integer -unique [concat [lmap box $quarter_boxes {lindex $box 0}] [lmap box $quarter_boxes {lindex $box 2}]]]
set ys [lsort -integer -unique [concat [lmap box $quarter_boxes {lindex $box 1}] [lmap box $quarter_boxes {lindex $box 3}]]]
set block_bottom [microns [lindex $ys 0]]
set bar_y [microns [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]]
set channel_x1 [lindex $xs 1]
set channel_x2 [lindex $xs 2]
set jog_y [expr {($stack_top + $block_bottom) / 2}]

# Put the vertical run in the widest met4 gap between supply straps in the block's channel
set met4 [$tech findLayer met4]
set edges [list $channel_x1 $channel_x2]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire_box [$swire getWires] {
            if {![$wire_box isVia] && [$wire_box getTechLayer] eq $met4
                    && [$wire_box xMax] > $channel_x1 && [$wire_box xMin] < $channel_x2
                    && [$wire_box yMin] <= [lindex $ys 1] && [$wire_box yMax] >= [lindex $ys 2]} {
                lappend edges [$wire_box xMin] [$wire_box xMax]
            }
        }
    }
}
set edges [lsort -integer $edges]
set widest 0
foreach {left right} $edges {
    if {$right - $left > $widest} {
        set widest [expr {$right - $left}]
        set channel_x [microns [expr {($left + $right) / 2}]]
    }
}
puts [format "H-tree: lane x %.2f, jog y %.2f, channel x %.2f, bar y %.2f" $lane_x $jog_y $channel_x $bar_y]

# Place a trunk buffer ahead of the given loads and note it
set trunk_cells {}
set trunk_nets {}
proc add_buffer {name loads x y} {
    set pins [get_pins $loads]
    set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend ::trunk_cells $inst
    lappend ::trunk_nets [[$inst findITerm X] getNet]
    return [$inst getName]
}

# Build the H from the taps up
# Each end of the bar along the horizontal channel drives the two taps of its column over short drops.
set taps_by_x [lsort -real -index 1 $taps]
set column_x [list [expr {([lindex $taps_by_x 0 1] + [lindex $taps_by_x 1 1]) / 2}] \
    [expr {([lindex $taps_by_x 2 1] + [lindex $taps_by_x 3 1]) / 2}]]
set west_end [add_buffer htree_west [list [lindex $taps_by_x 0 0]/clk [lindex $taps_by_x 1 0]/clk] [lindex $column_x 0] $bar_y]
set east_end [add_buffer htree_east [list [lindex $taps_by_x 2 0]/clk [lindex $taps_by_x 3 0]/clk] [lindex $column_x 1] $bar_y]
set centre [add_buffer htree_centre [list $west_end/A $east_end/A] $channel_x $bar_y]

# Build the trunk back to the pin
# It runs down the block's vertical channel, west along the south band and down the clock lane,
# with a buffer at each corner and at most every 350 um between them.
set corners [list [list $channel_x $bar_y] [list $channel_x $jog_y] [list $lane_x $jog_y] [list $lane_x [expr {$pin_y + 10.0}]]]
set previous $centre
set index 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x1 + ($x2 - $x1) * $step / double($steps)}]
        set y [expr {$y1 + ($y2 - $y1) * $step / double($steps)}]
        set previous [add_buffer htree_trunk$index $previous/A $x $y]
        incr index
    }
}
puts "H-tree: [llength $trunk_cells] buffers from the pin to the taps"

# Move the top's own clock loads onto a net of their own
# The conventional tree is then built on that net alone, and the trunk keeps its buffers.
set gate_pattern sky130_fd_sc_hd__sdlclkp_*
set top_loads {}
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq $previous} {
        continue
    }
    lappend top_loads [string cat [$inst getName] / [[$iterm getMTerm] getName]]
    if {[string match $gate_pattern [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set top_root [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $top_loads] \
    -location [list [expr {$lane_x - 20.0}] [expr {$pin_y + 10.0}]] -buffer_name clock_top -net_name clock_top]
set top_net [[[$block findInst [get_full_name $top_root]] findITerm X] getNet]
puts "H-tree: [llength $top_loads] top-level clock loads, [llength $gates] of them clock gates, moved to [$top_net getName]"

# Place each clock gate at the centre of the sinks that it feeds
set gated_nets {}
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    lappend gated_nets [$net getName]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    $gate setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $gate setPlacementStatus PLACED
}
detailed_placement

# Keep the trunk as built
# Double width and spacing on the trunk halve its resistance and coupling.
create_ndr -name clock_trunk -width {met3:met5 *2} -spacing {met3:met5 *2}
foreach net $trunk_nets {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}

# Build the gated trees, then the top's tree below its own root
# The top's tree then takes each gate's own delay and tree as the gate's insertion delay, so it
# balances the gated sinks against the registers without a gate.
# Both take the clock buffers alone, since the weakest cells that the builder would pick turn a
# routed wire's extra load into a large delay.
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers
clock_tree_synthesis -clk_nets [list [$top_net getName]] -root_buf $trunk_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the latency of the partitions' registers
# Each partition's view carries its own tree as clock-tree paths, which the clock report counts on request.
sta::redirect_string_begin
report_clock_latency -clock clk -include_internal_latency -digits 3
set latency_text [sta::redirect_string_end]
set tap_names [join [lmap tap $taps {lindex $tap 0}] |]
if {![regexp "(\[0-9.\]+) network latency ($tap_names)/clk" $latency_text -> partition_latency]} {
    error "the clock report gives no latency for the partitions' registers"
}

# Return the register and macro clock pins behind a clock net, through buffers and inverters
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master] && ![string match *sdlclkp* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks [string cat [$inst getName] / [[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Collect the sinks of the free tree and of each gate
set free_sinks [tree_sinks $top_net]
set gate_sinks [dict create]
foreach gate $gates {
    dict set gate_sinks [$gate getName] [tree_sinks [[$gate findITerm GCLK] getNet]]
}
set all_gate_sinks [concat {*}[dict values $gate_sinks]]
puts "H-tree: [llength $free_sinks] sinks on the free tree, [llength $all_gate_sinks] behind [llength $gates] gates"

# Report each gated branch against the free registers
proc report_gates {label} {
    foreach gate $::gates {
        set name [$gate getName]
        set sinks [dict get $::gate_sinks $name]
        puts [format "H-tree: %s gate %s, clock pin at %.3f ns, %d sinks at %.3f ns" $label $name \
            [get_property [get_pins $name/CLK] arrival_max_rise] [llength $sinks] [mean_arrival $sinks]]
    }
    puts [format "H-tree: %s free registers at %.3f ns, gated sinks at %.3f ns" $label \
        [mean_arrival $::free_sinks] [mean_arrival $::all_gate_sinks]]
}

report_gates built

# Keep the spare flops from repair and sizing from here on
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Delay the top's tree to the partitions' register latency
# Paths between the levels would otherwise lose the difference on setup one way and on hold the other.
set top_sinks [concat $free_sinks $all_gate_sinks]
set delay_cells {}
set root [get_full_name $top_root]
set gap [expr {$partition_latency - [mean_arrival $top_sinks]}]
set step $gap
puts [format "H-tree: partitions' registers at %.3f ns, the top's %.3f ns earlier" $partition_latency $gap]
while {$gap > $step / 2 && [llength $delay_cells] < 24} {
    set delay [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $root/A] \
        -location [list [expr {$lane_x - 20.0}] [expr {$pin_y + 10.0}]] -buffer_name clock_top_delay -net_name clock_top_delay]
    set root [get_full_name $delay]
    lappend delay_cells $root
    estimate_parasitics -placement
    set new_gap [expr {$partition_latency - [mean_arrival $top_sinks]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
}
puts [format "H-tree: %d buffers delay the top's tree, leaving %.3f ns" [llength $delay_cells] $gap]
foreach name $delay_cells {
    set_dont_touch [get_cells $name]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_gates delayed

# Save
write_db $results_dir/htree.odb
write_def $results_dir/htree.def
puts "H-tree: written $results_dir/htree.odb"

# Report the taps and the ghost paths at this corner
estimate_parasitics -placement
source $flow_dir/tsp_clock_report.tcl
