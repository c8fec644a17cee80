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
set file [open $env(ECO_OLD_CELLS)]
set old_cells [lsort [split [string trim [read $file]] \n]]
close $file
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

# Route in detail
# Where the held wires shut in a new cell's pins, the router stops and names one such pin. The cell
# then goes to the nearest free place outside a blockage over its old place and 5 um to each side,
# wider at each new try, its nets are routed globally again, and the route starts anew.
set moves {}
for {set attempt 0} {1} {incr attempt} {
    file delete $results_dir/scratch_drc.rpt
    if {![catch {detailed_route -output_drc $results_dir/scratch_drc.rpt -droute_end_iter 64 -verbose 1 \
                     -top_routing_layer met4} message]} break
    # The error gives only its code, so the pin is read from the session's own log.
    flush stdout
    set log [open $env(SCRATCH_LOG)]
    set text [read $log]
    close $log
    set found [regexp -all -inline {No access point for (\S+)/(\S+) } $text]
    if {$attempt >= 20 || $message ne "DRT-0073" || [llength $found] == 0} {
        error "scratch: $message"
    }
    lassign [lrange $found end-2 end] -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [lsearch -exact -sorted $old_cells $inst_name] >= 0} {
        error "scratch: no access to $inst_name/$pin_name, a cell of release 1.0"
    }
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu [expr {5.0 * ([lsearch -all $moves $inst_name] eq "" ? 1 : 1 + [llength [lsearch -all $moves $inst_name]])}]]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    set before [$inst getOrigin]
    $inst setPlacementStatus PLACED
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    odb::dbBlockage_destroy $blockage
    $inst setPlacementStatus LOCKED
    puts "scratch: $inst_name moved from $before to [$inst getOrigin] for the access of its pin $pin_name"
    lappend moves $inst_name
}
puts "scratch: [llength $moves] new cells moved for pin access: [join $moves { }]"

# Protect long wires with diodes where a rule is still broken
set rounds 0
while {1} {
    set antennas [check_antennas -report_file $results_dir/scratch_antenna.rpt]
    puts "scratch: $antennas antenna violations after round $rounds"
    if {$antennas == 0 || [incr rounds] > 2} break
    repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    file delete $results_dir/scratch_drc.rpt
    detailed_route -output_drc $results_dir/scratch_drc.rpt -droute_end_iter 64 -verbose 1 -top_routing_layer met4
}
write_def $results_dir/scratch_routed.def
set file [open $results_dir/scratch.txt w]
puts $file "overflow $overflow\nantennas $antennas"
close $file
