# Top-level timing ECO on the routed database

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
source $env(LAYOUT_HOOKS)
set results_dir [setting STAGE_DIR [stage_dir eco]]
file mkdir $results_dir

read_scenes route

# Time the routed wires with the slow corner's extraction rules
# Setup is repaired on them. Hold at the fast corner is judged afterwards on that corner's own rules.
set slow_rules $env(RC_RULES_DIR)/rules.openrcx.sky130A.[dict get $rc_rules ss_100C_1v60].calibre
extract_parasitics -ext_model_file $slow_rules
write_spef $results_dir/routed.spef
read_spef $results_dir/routed.spef
report_scenes routed $results_dir/routed.slack

# Balance the clock trees again on the routed wires
# The tree stage balanced them on estimates, which miss the detours and coupling that the
# routed clock nets meet in the crowded column gap and channels.
set routed_max_skew 0.25
balance_routed_clocks $slow_rules $routed_max_skew
extract_parasitics -ext_model_file $slow_rules
write_spef $results_dir/balanced.spef
read_spef $results_dir/balanced.spef
report_scenes balanced $results_dir/balanced.slack

# Repair the last setup misses, routing each round again
# Setup is aimed 20 ps past the limit, which the extraction of sign-off can take back.
set eco_setup_margin 0.02
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_routed_setup $eco_setup_margin $slow_rules

# Repair slew on the nets that the mode constraints hold still
# The timer gives a net under case analysis no slew, as the scan enable's tree, but sign-off holds
# it to the limits, so the ports are freed for one more round. The scan enable also feeds the
# top's clock gates, and a round without margin left two of its pins 10 ps over the limit.
# Only scan_en is freed, in the functional mode, where it is the one port held still, so that the
# round is judged on the mode's real paths and not undone for slack of paths that never run.
set_mode func
unset_case_analysis [get_ports scan_en]
repair_routed_limits $slow_rules {-slew_margin 10}
repair_routed_limits $slow_rules {-slew_margin 10}
repair_routed_limits $slow_rules {-slew_margin 10}
read_mode_constraints
extract_parasitics -ext_model_file $slow_rules
write_spef $results_dir/eco.spef
read_spef $results_dir/eco.spef
report_scenes eco $results_dir/eco.slack
file delete $results_dir/routed.spef $results_dir/balanced.spef $results_dir/eco.spef

# Make the last fixes of the list, and route them
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set fixes 0
set list_file [open $flow_dir/tsp_eco_list.txt]
set lines [split [read $list_file] "\n"]
close $list_file
global_route -start_incremental
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set kind [lindex $line 0]
    set iterm [$block findITerm [lindex [split [lindex $line 1] ,] 0]]
    if {$iterm eq "NULL"} {
        error "eco: no pin [lindex $line 1] for the fix '$line'"
    }
    switch $kind {
        diode {
            lassign [$iterm getAvgXY] found x y
            for {set index 0} {$index < [lindex $line 2]} {incr index} {
                set diode [odb::dbInst_create $block $diode_master eco_diode_[incr fixes]]
                [$diode findITerm DIODE] connect [$iterm getNet]
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
            }
        }
        buffer {
            lassign [lrange $line 2 4] cell x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins [split [lindex $line 1] ,]] -location [list $x $y] \
                -buffer_name eco_buffer -net_name eco_buffer
            incr fixes
        }
        leaf {
            # A new leaf of the tree: the buffer takes the pins off their leaf net and is driven
            # by the net that drives that leaf's buffer, so the pins gain no stage of delay.
            lassign [lrange $line 2 4] cell x y
            set driver ""
            foreach pin [[$iterm getNet] getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getInst] }
            }
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
                error "eco: the net of [lindex $line 1] has no buffer driving it, for the fix '$line'"
            }
            set parent [[$driver findITerm A] getNet]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [split [lindex $line 1] ,]] \
                -location [list $x $y] -buffer_name eco_leaf -net_name eco_leaf]
            set input [[$block findInst [get_full_name $buffer]] findITerm A]
            $input disconnect
            $input connect $parent
            puts "eco: [get_full_name $buffer] drives [lindex $line 1] from [$parent getName]"
            incr fixes
        }
        resize {
            set inst [$iterm getInst]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster [lindex $line 2]]
            incr fixes
        }
        default {
            error "eco: cannot read the fix '$line'"
        }
    }
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64
puts "eco: $fixes cells added or changed by the list of last fixes"

# Check the routes and save the stage
file delete $results_dir/route_drc.rpt
set violations [mend_route_markers]
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $results_dir/antenna.rpt]
puts "eco: $antennas antenna violations"
file copy -force [file join [file dirname $env(STAGE_INPUT)] hold_cells.txt] $results_dir/hold_cells.txt
set file [open [file join [file dirname $env(STAGE_INPUT)] route.txt]]
set overflow [lindex [read $file] 1]
close $file
set file [open $results_dir/route.txt w]
puts $file "overflow $overflow\nviolations $violations\nantennas $antennas"
close $file
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
