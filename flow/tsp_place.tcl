# Top-level placement

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR [stage_dir place]]
file mkdir $results_dir

read_stage pdn

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Keep room beside tie cells
# A conb_1 that abuts some cells breaks the npc.2 spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Find the partition block and the top of the hit-buffer stacks
set quarter_ys {}
set block_x1 {}
set stack_top 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
        $quarter_cell {
            lappend quarter_ys [$box yMin] [$box yMax]
            lappend block_x1 [$box xMin]
        } \
        $hit_buffer_cell {
            set stack_top [expr {max($stack_top, [$box yMax])}]
        }
}
set block_x1 [tcl::mathfunc::min {*}$block_x1]
set block_y1 [tcl::mathfunc::min {*}$quarter_ys]
set block_y2 [tcl::mathfunc::max {*}$quarter_ys]
set block_middle [expr {($block_y1 + $block_y2) / 2}]
set core [$block getCoreArea]
set gap [expr {round(10 * $dbu)}]

# Make an inclusive fence from boxes in database units
proc fence {name boxes} {
    set region [odb::dbRegion_create $::block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    $region setRegionType INCLUSIVE
    return [odb::dbGroup_create $region $name]
}

# Fence a south and a north vote copy west of the block
# Each copy's buffers sit at the west end of its band, so the south copy reaches quarters 0 and 3
# along the south band and the north copy quarters 1 and 2 along the north band.
set copy_width [expr {round(150 * $dbu)}]
set copy_x1 [expr {$block_x1 - $gap - $copy_width}]
set copy_x2 [expr {$block_x1 - $gap}]
set groups [dict create \
    south [fence vote_south [list [list $copy_x1 [expr {$stack_top + $gap}] $copy_x2 [expr {$block_y1 - $gap}]]]] \
    north [fence vote_north [list [list $copy_x1 [expr {$block_y2 + $gap}] $copy_x2 [expr {[$core yMax] - $gap}]]]]]

# Split each broadcast to the partitions into the two copies
# A net that reached the partitions from both bands would take the block's vertical channel,
# which the clock trunk and the candidates need. The copy buffers are kept from repair, which
# would otherwise merge them back into one net.
set copy_buffer sky130_fd_sc_hd__buf_8
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || $net in $clock_nets} {
        continue
    }
    set loads [dict create south {} north {}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $quarter_cell || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend loads [expr {$y < $block_middle ? "south" : "north"}] $iterm
    }
    if {[llength [dict get $loads south]] < 2 || [llength [dict get $loads north]] < 2} {
        continue
    }
    dict for {side pins} $loads {
        set pin_names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        set buffer [insert_buffer -buffer_cell $copy_buffer -load_pins [get_pins $pin_names] \
            -buffer_name vote_${side} -net_name vote_${side}]
        set_dont_touch $buffer
        [dict get $groups $side] addInst [$block findInst [get_full_name $buffer]]
    }
    incr split_nets
}
puts "Placement: $split_nets broadcast nets split into a south and a north copy"

# Swap the top's flops for scan flops
source $flow_dir/scan.tcl
scan_swap scan_en

# Fence the readout into the corridor between the stacks
# The merge, the window table, the hit buffers' valid masks and the record work with the readout
# and go with it. The keep-out is cut out of the fence.
set hit_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $hit_buffer_cell} {
        lappend hit_boxes [$inst getBBox]
    }
}
set corridor_x1 [expr {[tcl::mathfunc::min {*}[lmap box $hit_boxes {$box xMax}]] + $gap}]
set corridor_x2 [expr {[tcl::mathfunc::max {*}[lmap box $hit_boxes {$box xMin}]] - $gap}]
set keepout_box [[lindex [$block getObstructions] 0] getBBox]
set corridor [fence readout [list \
    [list $corridor_x1 [$core yMin] $corridor_x2 [expr {[$keepout_box yMin] - $gap}]] \
    [list [expr {[$keepout_box xMax] + $gap}] [expr {[$keepout_box yMin] - $gap}] $corridor_x2 $stack_top]]]
set readout_pattern {^(u_readout|u_merge|u_record|u_hit_store\.g_event|u_config\.table_)}

# Take in the logic whose every register load is in the fence
proc feeds_only_readout {inst} {
    global feeds_readout readout_pattern
    set name [$inst getName]
    if {[dict exists $feeds_readout $name]} {
        return [dict get $feeds_readout $name]
    }
    dict set feeds_readout $name 0
    set result 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
            set result 0
        }
        foreach load [[$iterm getNet] getITerms] {
            if {!$result || ![$load isInputSignal]} continue
            set next [$load getInst]
            if {[[$next getMaster] isBlock]} {
                set result 0
            } elseif {[[$next getMaster] isSequential]} {
                set result [regexp $readout_pattern [$next getName]]
            } else {
                set result [feeds_only_readout $next]
            }
        }
    }
    dict set feeds_readout $name $result
    return $result
}

set feeds_readout [dict create]
set members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed] || [$inst isDoNotTouch]} continue
    if {[$master isSequential] ? [regexp $readout_pattern [$inst getName]] : [feeds_only_readout $inst]} {
        dict set members [$inst getName] 1
    }
}

# Take in the logic that gets at least half of its inputs from the fence
# This brings in the register read-back mux of the window table, each of whose first gates takes two
# table bits and two select lines, so that 20 bits leave the corridor instead of 1280.
set added 1
while {$added > 0} {
    set added 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isFixed] || [$inst isDoNotTouch]
                || [dict exists $members [$inst getName]]} continue
        set inside 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [dict exists $members [[$driver getInst] getName]]} {
                incr inside
            } else {
                incr outside
            }
        }
        if {$inside > 0 && $inside >= $outside} {
            dict set members [$inst getName] 1
            incr added
        }
    }
}
foreach name [dict keys $members] {
    $corridor addInst [$block findInst $name]
}
puts "Placement: [dict size $members] cells of the readout fenced into the corridor"

# Fence the vote registers west of the block, pairs 0 and 1 near the south copy and pairs 2 and 3 near the north copy
# Left free, the registers of pair 0 settled at the east end of channel A, and their broadcast went
# round the west stack to the copies and took up to 0.8 ns more than the partitions' budget for it.
set vote_x1 [expr {$copy_x1 - round(80 * $dbu)}]
set vote_south_top [expr {round(1500 * $dbu)}]
set vote_north_bottom [expr {round(1800 * $dbu)}]
set vote_fences [list \
    [fence votes_south [list [list $vote_x1 [expr {$stack_top + $gap}] $copy_x2 $vote_south_top]]] \
    [fence votes_north [list [list $vote_x1 $vote_north_bottom $copy_x2 [expr {$block_y2 - $gap}]]]]]
set vote_count 0
foreach inst [$block getInsts] {
    if {[regexp {^g_pair\\?\[(\d)\\?\]\.u_vote\.} [$inst getName] -> pair] && [[$inst getMaster] isSequential]} {
        [lindex $vote_fences [expr {$pair / 2}]] addInst $inst
        incr vote_count
    }
}
puts "Placement: $vote_count vote registers fenced west of the block"

# Keep the reserved strip of the column gap free of cells, and place the spare islands
# Spare flops must be in place before the stitch, and every spare fixed before the placer runs.
source $flow_dir/tsp_reserve.tcl
reserve_placement $block
source $flow_dir/spares.tcl
create_spares $block $flow_dir/spare_plan.txt [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]

# Spread the cells once for the chain order
global_placement -density $top_place_density

# Stitch the top's 16 chains by location
# Chain 55 takes the reg_clk flops and chains 40 to 54 the clk flops.
set clk_chains {}
for {set chain 40} {$chain < 55} {incr chain} {
    lappend clk_chains $chain
}
scan_stitch [list clk $clk_chains reg_clk {55}] $top_chain_limit $results_dir/chains.txt

# Place again, driven by timing
# The placer's own repair is not kept. Its buffers join no fence and were pushed out of the
# corridor, and at the rough placement where it runs it sized for wires that were not there.
global_placement -timing_driven -routability_driven -density $top_place_density -skip_initial_place \
    -keep_resize_below_overflow 0

# Clear the stretch of the gap above the reserved strip
clear_above_strip $block

# Release the fences
# They have shaped the global placement, and repair buffers may now go where their nets run.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Buffer the ports
# Sign-off asks for a buffer between every switching port and the logic.
buffer_ports -buffer_cell $port_buffer

# Tie every constant load beside its pin
# Synthesis drives the constant pins of the partitions and SRAMs (quarter_id, unused vote and
# shift-table bits) from a few tie cells through buffers across the die. The timer gives a
# constant no slew, so no repair sees those wires, but sign-off does. Each load gets a tie cell
# of its own, and the buffers and ties that then drive nothing are removed. The spare islands
# keep their own tie cells, since the step would remove their buffers and inverters.
source $flow_dir/ties.tcl
tie_constant_loads $block [[ord::get_db] findMaster $tie_cell] {^spare_}

# Repair slew and load, with the tree of the scan enable
estimate_parasitics -placement
repair_design {*}[repair_design_options]
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
set timing_report $results_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Report utilization of the core and of the room that the macros leave
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "Placement: %d cells, %.0f um2, on %.0f um2 of core outside the macros (%.1f%%)" \
    $cell_count $cell_area [expr {$core_area - $macro_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts [format "Placement: cells, taps and macros fill %.1f%% of the %.0f um2 core" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]

# Save
write_db $results_dir/place.odb
write_def $results_dir/place.def
write_verilog $results_dir/place.v
puts "Placement: written $results_dir/place.odb"
