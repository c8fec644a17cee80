# Top-level static IR drop

# Judge the drop at the typical corner, where sign-off takes power
if {![info exists ::env(CORNER)]} {
    set ::env(CORNER) tt_025C_1v80
}
source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir ir]]
file mkdir $results_dir

read_stage place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply 1.8
set budget_pct 2.0

# Load the macros
# The SRAMs carry no characterized power and count 6 mW each. Each partition copy counts
# QUARTER_POWER_MW, the measured power of the busiest copy, since its timing view has none.
set sram_watts 0.006
set quarter_power [setting QUARTER_POWER_MW ""]
if {![string is double -strict $quarter_power] || $quarter_power <= 0} {
    error "QUARTER_POWER_MW gives no partition power: '$quarter_power'"
}
set quarter_watts [expr {$quarter_power / 1000.0}]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $road_map_cell - $hit_buffer_cell { set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts } \
        $quarter_cell { set_pdnsim_inst_power -inst [$inst getName] -power $quarter_watts }
}
report_power > $results_dir/power.rpt

# Record the partition power for the summed drop
set power_file [open $results_dir/quarter_power.txt w]
puts $power_file $quarter_power
close $power_file
puts [format "IR drop: each partition at %.3f mW" $quarter_power]

# Feed each supply at its pins on the die edge
set over {}
foreach net_name {VDD VSS} {
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set source_file $results_dir/$net_name.vsrc
    set sources [open $source_file w]
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            puts $sources [format "%.3f, %.3f, %.3f, %.3f" \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {min([$box dx], [$box dy]) / double($dbu)}] $voltage]
        }
    }
    close $sources

    # Solve and judge against the top level's share of the drop
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $results_dir/$net_name.voltage.csv
    set worst 0.0
    set file [open $results_dir/$net_name.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set voltage_at [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage_at - $voltage))}]
    }
    close $file
    set drop_pct [expr {100.0 * $worst / $supply}]
    puts [format "IR drop: %s worst %.2f mV, %.3f%% of %.2f V, budget %.1f%%" $net_name [expr {1000 * $worst}] $drop_pct $supply $budget_pct]
    if {$drop_pct > $budget_pct} {
        lappend over $net_name
    }
}
if {[llength $over] > 0} {
    error "static drop over the top level's share of $budget_pct% on $over"
}
