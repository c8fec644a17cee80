# Top-level abstract

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir views]]
file mkdir $results_dir

# Write the abstract of the routed top
read_db [setting STAGE_INPUT [stage_dir final]/tsp.odb]
write_abstract_lef -bloat_occupied_layers $results_dir/tsp.lef
