# Top-level clock trees and repair

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR [stage_dir cts]]
file mkdir $results_dir

read_scenes htree
set block [ord::get_db_block]

# Keep room beside tie cells
set_placement_padding -masters $tie_cell -left 1 -right 1

# Build the register port's tree
# Its 89 registers sit by the south pins and take a conventional tree of their own.
set reg_clock_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis -clk_nets [list [$reg_clock_net getName]] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers {*}[clock_tree_options $quarter_clock_max_skew]
detailed_placement
estimate_parasitics -placement
read_mode_constraints
report_scenes tree $results_dir/tree.slack

# Repair slew, load and setup
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair hold and count the cells that it adds
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
lassign [new_cells $before] hold_count hold_area
set file [open $results_dir/hold_cells.txt w]
puts $file [format "cts %d %.1f" $hold_count $hold_area]
close $file
puts [format "cts: %d hold cells, %.1f um2" $hold_count $hold_area]

# Repair the nets that the mode constraints hold still
repair_held_nets

# Legalize the repairs
detailed_placement
check_placement -verbose

# Report the repaired design
estimate_parasitics -placement
report_scenes cts $results_dir/cts.slack
foreach scene $scenes {
    report_checks -scenes $scene -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $results_dir/cts_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/cts.limits.rpt
report_design_area

# Save the stage
write_db $results_dir/cts.odb
write_def $results_dir/cts.def
