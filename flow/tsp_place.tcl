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

# Spread the cells once for the chain order
set top_place_density 0.55
global_placement -density $top_place_density

# Stitch the top's 16 chains by location
# Chain 55 takes the reg_clk flops and chains 40 to 54 the clk flops.
set clk_chains {}
for {set chain 40} {$chain < 55} {incr chain} {
    lappend clk_chains $chain
}
scan_stitch [list clk $clk_chains reg_clk {55}] 450 $results_dir/chains.txt

# Place again, driven by timing
global_placement -timing_driven -routability_driven -density $top_place_density -skip_initial_place

# Repair slew and load, with the tree of the scan enable
estimate_parasitics -placement
repair_design {*}[repair_design_options]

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
