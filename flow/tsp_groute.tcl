# Top-level global routing and repair

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR [stage_dir groute]]
file mkdir $results_dir

read_scenes cts

# Keep tie cells off their neighbours
set_placement_padding -masters $tie_cell -left 1 -right 1

# Keep the reserved tracks from the router
source $flow_dir/tsp_reserve.tcl
reserve_routing [ord::get_db_block]

# Clear the last route's congestion markers
# A route that ends clean stores no markers and writes the earlier route's into its report, which the
# overflow count would then take for this route's.
proc clear_route_markers {report_file} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $report_file
}

# Route globally on met1 to met5, on the tracks
# A few edges by the west strip and the column gap can stay over after the first route. The route
# is accepted, and the rerouting after repair, which routes round the congestion again, must end clean.
set_global_routing_layer_adjustment met1-$top_max_layer $top_route_adjustment
clear_route_markers $results_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $results_dir/congestion.rpt -verbose {*}[global_route_options]
set first_overflow [overflow_edges $results_dir/congestion.rpt]
puts "groute: $first_overflow gcell edges overflow after the first route"
file delete $results_dir/congestion_first.rpt
if {[file exists $results_dir/congestion.rpt]} {
    file rename $results_dir/congestion.rpt $results_dir/congestion_first.rpt
}

# Repair timing on the global routes
estimate_parasitics -global_routing
report_scenes global $results_dir/global.slack
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
lassign [new_cells $before] hold_count hold_area
repair_held_nets
detailed_placement
clear_route_markers $results_dir/congestion.rpt
global_route -end_incremental
puts [format "groute: %d hold cells, %.1f um2" $hold_count $hold_area]

# Count the hold cells of this stage beside those of the tree
file copy -force [file join [file dirname $env(STAGE_INPUT)] hold_cells.txt] $results_dir/hold_cells.txt
set file [open $results_dir/hold_cells.txt a]
puts $file [format "groute %d %.1f" $hold_count $hold_area]
close $file

# Count the edges that the global routes overflow after repair
set overflow [overflow_edges $results_dir/congestion.rpt]
puts "groute: $overflow gcell edges overflow"

# Protect the partitions' inputs with a diode each
# The partition's abstract gives its pins' gate and metal areas, which the antenna repair here does
# not add to the top's wires, while sign-off does: three inputs broke the rule at up to 3.3 times
# the ratio. A diode beside every input pin that a wire of the top drives covers them.
global_route -start_incremental
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $quarter_cell} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver ne "NULL" && [[$driver getMaster] getName] eq $tie_cell} continue
        lassign [$pin getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master antenna_[$inst getName]_[incr diodes]]
        [$diode findITerm DIODE] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
    }
}
detailed_placement
clear_route_markers $results_dir/congestion.rpt
global_route -end_incremental
puts "groute: $diodes diodes at the partitions' inputs"

# Repair antennas on the global routes
estimate_parasitics -global_routing
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose

# Count the overflow again after the diodes' and the antenna repair's routes
set overflow [overflow_edges $results_dir/congestion.rpt]
puts "groute: $overflow gcell edges overflow at the end"
estimate_parasitics -global_routing
report_scenes repaired $results_dir/groute.slack
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/groute.limits.rpt
foreach scene $scenes {
    report_checks -scenes $scene -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $results_dir/groute_$scene.rpt
}

# Save the stage
set file [open $results_dir/groute.txt w]
puts $file "overflow $overflow"
close $file
write_db $results_dir/groute.odb
write_def $results_dir/groute.def
