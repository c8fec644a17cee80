# Top-level congestion check after placement

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir congestion]]
file mkdir $results_dir

read_stage place
set_routing_layers -clock met3-met5

# Route globally with the kit's usual reserve on every layer
set_global_routing_layer_adjustment met1-met5 0.2
global_route -congestion_report_file $results_dir/congestion.rpt -allow_congestion -verbose
puts "Congestion: report in $results_dir/congestion.rpt"
