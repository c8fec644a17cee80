# Partition clock tree

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set out $env(STAGE_DIR)
file mkdir $out
source $flow_dir/quarter_load.tcl

# Keep tie cells off their neighbours
# A conb_1 that abuts some cells breaks the kit's npc.2 rule.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Build the tree from the clock tap
# The branches behind the 16 clock gates are balanced against the free registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[clock_tree_options $quarter_clock_max_skew]
report_cts -out_file $out/cts.rpt
detailed_placement

# Report insertion delay and skew at both corners
estimate_parasitics -placement
foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene -digits 3 >> $out/clock.rpt
    report_clock_skew -scenes $scene -digits 3 >> $out/clock.rpt
}

# Read the constraints again behind the tree
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc -mode func $env(FUNC_SDC)
read_sdc -mode shift $env(SHIFT_SDC)
estimate_parasitics -placement
report_scenes tree $out/tree.slack

# Repair slew, load and setup
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair hold and count the cells that it adds
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
lassign [new_cells $before] hold_count hold_area
set file [open $out/hold_cells.txt w]
puts $file [format "cts %d %.1f" $hold_count $hold_area]
close $file
puts [format "cts: %d hold cells, %.1f um2" $hold_count $hold_area]

# Repair the nets that the mode constraints hold still
repair_held_nets

# Legalize the repairs
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
report_scenes cts $out/cts.slack
foreach scene $scenes {
    report_checks -scenes $scene -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
        > $out/cts_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts.limits.rpt
report_design_area

# Save the stage
write_db $out/cts.odb
write_def $out/cts.def
