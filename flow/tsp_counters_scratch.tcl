# Layer counters: routing of the changed nets alone

# Every net with a shape on met5 or via4 comes in as special wiring, which the routers leave as it
# is, and the routers are kept to met4 and below, so met5 and via4 stay exactly as they were. The
# router may still move other wires of release 1.0 on met1 to met4 to reach the new pins. The
# session starts from a DEF, as a database cannot take regular nets as special wiring.
source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR $build_dir/eco/layer_counters/route]
file mkdir $results_dir
read_def $env(SCRATCH_DEF)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# Hold every cell in place
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Route globally on met1 to met4
set_routing_layers -signal met1-met4 -clock met3-met4
file delete $results_dir/scratch_congestion.rpt
global_route -allow_congestion -congestion_report_file $results_dir/scratch_congestion.rpt {*}[global_route_options]
set overflow [overflow_edges $results_dir/scratch_congestion.rpt]
puts "scratch: $overflow gcell edges overflow"

# Route in detail, and protect long wires with diodes only where a rule is still broken
# The detailed router cures most antenna violations itself. Diodes placed ahead of it, on the
# global routes, loaded the long new wires past the slew limit.
set rounds 0
while {1} {
    file delete $results_dir/scratch_drc.rpt
    detailed_route -output_drc $results_dir/scratch_drc.rpt -droute_end_iter 64 -verbose 1 -top_routing_layer met4
    set antennas [check_antennas -report_file $results_dir/scratch_antenna.rpt]
    puts "scratch: $antennas antenna violations after round $rounds"
    if {$antennas == 0 || [incr rounds] > 2} break
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
}
write_def $results_dir/scratch_routed.def
set file [open $results_dir/scratch.txt w]
puts $file "overflow $overflow\nantennas $antennas"
close $file
