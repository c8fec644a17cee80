# Top-level congestion check after placement

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR [stage_dir congestion]]
file mkdir $results_dir

read_stage place
set_routing_layers -clock met3-$top_max_layer

# Keep the reserved tracks, as routing will
source $flow_dir/tsp_reserve.tcl
reserve_routing [ord::get_db_block]

# Route globally with the reserve that routing will keep
set_global_routing_layer_adjustment met1-$top_max_layer $top_route_adjustment
global_route {*}[global_route_options] -congestion_report_file $results_dir/congestion.rpt -allow_congestion -verbose

# Leave an empty report when nothing overflows
# The router writes the report only for overflowing edges, and the picture reads it.
if {![file exists $results_dir/congestion.rpt]} {
    close [open $results_dir/congestion.rpt w]
    puts "Congestion: no overflow, empty report"
}
puts "Congestion: report in $results_dir/congestion.rpt"
