# Timing reports

# Expects timing_dir and timing_label from the caller
file mkdir $timing_dir
set figures [list \
    "setup wns" [sta::worst_slack -max] \
    "setup tns" [sta::total_negative_slack -max] \
    "hold wns" [sta::worst_slack -min] \
    "hold tns" [sta::total_negative_slack -min]]
set summary [open $timing_dir/$timing_label.summary w]
foreach {name value} $figures {
    puts $summary [format "%s %.3f" $name $value]
    puts [format "timing: %s %s %.3f ns" $timing_label $name $value]
}
close $summary

# Report the worst setup and hold paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $timing_dir/$timing_label.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $timing_dir/$timing_label.hold.rpt

# Report electrical limits and area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $timing_dir/$timing_label.limits.rpt
report_design_area > $timing_dir/$timing_label.area.rpt
