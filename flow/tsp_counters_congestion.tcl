# Layer counters: global-route baseline of release 1.0

# The ECO's incremental global route reads edges over capacity by the response register. This
# run routes the same nets of release 1.0 again on release 1.0 itself, with no new cell, and
# counts the edges that read over capacity there.
source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR $build_dir/eco/layer_counters/congestion]
file mkdir $results_dir

read_stage final
set block [ord::get_db_block]
remove_fillers

# Drop the wires of the nets that the ECO routes again
global_route -start_incremental
set file [open $env(ECO_REROUTED)]
set names [split [string trim [read $file]] \n]
close $file
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "congestion: no net $name in release 1.0"
    }
    lappend nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
keep_nets_below $nets met4

# Route them again and count the overflowing edges
file delete $results_dir/congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $results_dir/congestion.rpt
set overflow [overflow_edges $results_dir/congestion.rpt]
puts "congestion: [llength $nets] nets of release 1.0 routed again alone, $overflow gcell edges overflow"
set file [open $results_dir/congestion.txt w]
puts $file "nets [llength $nets]\noverflow $overflow"
close $file
