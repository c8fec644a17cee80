# Floorplan and scan check

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

# Read the settings and the layouts
set level $env(CHECK_LEVEL)
set start_def $env(CHECK_START_DEF)
set placed_def $env(CHECK_DEF)
source [file dirname [info script]]/../flow/settings.tcl
foreach file [list $start_def $placed_def] {
    if {![file readable $file]} {
        result 0 input "$file is missing"
        finish
    }
}
set lefs [concat $env(TECH_LEF) $env(SC_LEF) [expr {[info exists env(CHECK_LEFS)] ? $env(CHECK_LEFS) : {}}]]

# Targets of each level
switch $level {
    quarter {
        set prefix quarter
        set utilization_target 0.60
        set aspect_range {1.0 1.25}
        set expected_chains 10
        set expected_chain_ports 10
        set chain_limit_target 450
        set top_layer_target met4
        set pin_sides {
            clk north
            ghost_a_* north ghost_b_* east
            cand_* east
            vote_* south cfg_* south rst_n south quarter_id* south scan_* south
        }
        set orientations {}
        set keep_out {}
    }
    top {
        set prefix top
        set utilization_target {}
        set aspect_range {}
        set expected_chains 16
        set expected_chain_ports 56
        set chain_limit_target 450
        set top_layer_target met5
        set pin_sides {
            stub_* west trk_* east
            clk south rst_n south reg_* south scan_* south
        }
        set orientations {
            u_road_map0 R0 u_road_map1 MX u_road_map2 R0 u_road_map3 MX
            u_hit_buffer0 R0 u_hit_buffer1 MY u_hit_buffer2 MX u_hit_buffer3 R180
            u_quarter0 R0 u_quarter1 MX u_quarter2 R180 u_quarter3 MY
        }
        set keep_out {0.6 0.4 200.0}
    }
    default {
        result 0 level "unknown level $level"
        finish
    }
}

# Check the flow's settings against the targets
set names {chains chain_limit max_layer pin_layers}
if {$utilization_target ne ""} {
    lappend names core_sites core_rows
}
foreach name $names {
    if {![info exists ${prefix}_$name]} {
        result 0 settings "${prefix}_$name is not set"
        finish
    }
}
if {$utilization_target ne ""} {
    # Width over height of the frozen core, on the unithd site of 0.46 x 2.72 um
    set aspect_setting [expr {0.46 * [set ${prefix}_core_sites] / (2.72 * [set ${prefix}_core_rows])}]
    lassign $aspect_range low high
    result [expr {$aspect_setting >= $low && $aspect_setting <= $high}] settings_aspect \
        [format "core width over height %.3f against %s to %s" $aspect_setting $low $high]
}
result [expr {[set ${prefix}_chains] == $expected_chains}] settings_chains "[set ${prefix}_chains] against $expected_chains"
result [expr {[set ${prefix}_chain_limit] <= $chain_limit_target}] settings_chain_limit "[set ${prefix}_chain_limit] against at most $chain_limit_target"
result [expr {[set ${prefix}_max_layer] eq $top_layer_target}] settings_top_layer "[set ${prefix}_max_layer] against $top_layer_target"
set extra_pin_layers {}
foreach layer [set ${prefix}_pin_layers] {
    if {$layer ni {met2 met3}} {
        lappend extra_pin_layers $layer
    }
}
result [expr {[llength $extra_pin_layers] == 0}] settings_pin_layers "[set ${prefix}_pin_layers] against met2 and met3"

# Measure the starting utilization, before taps and repair, in a database of its own
if {$utilization_target ne ""} {
    set start_db [odb::dbDatabase_create]
    foreach lef $lefs {
        odb::read_lef $start_db $lef
    }
    set start_block [[odb::read_def [$start_db getTech] $start_def] getBlock]
    set dbu [[$start_db getTech] getDbUnitsPerMicron]
    set core [$start_block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isBlock]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set start_utilization [expr {$cell_area / $core_area}]
    result [expr {abs($start_utilization - $utilization_target) <= 0.01}] start_utilization \
        [format "%.3f against %.2f in %s" $start_utilization $utilization_target $start_def]
}

# Read the placed layout
foreach lef $lefs {
    read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Check the outline
if {[llength $aspect_range] == 2} {
    lassign $aspect_range low high
    set aspect [expr {$die_width / $die_height}]
    result [expr {$aspect >= $low && $aspect <= $high}] aspect \
        [format "%.1f x %.1f um, width over height %.3f against %s to %s" $die_width $die_height $aspect $low $high]
}

# Check the pin sides and layers
set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    if {[llength [$port getBPins]] == 0 || [$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [ord::dbu_to_microns [$box yCenter]]
    set distances [list south $y north [expr {$die_height - $y}] west $x east [expr {$die_width - $x}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set expected ""
    foreach {pattern wanted} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $wanted
            break
        }
    }
    if {$expected ne "" && $side ne $expected} {
        lappend wrong_side "$name on $side"
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {met2 met3}} {
                lappend wrong_layer "$name on $layer"
            }
        }
    }

    # Hold the groups to their stretch of the edge
    if {$level eq "quarter"} {
        if {$name eq "clk" && abs($x - $die_width / 2) > 0.05 * $die_width} {
            lappend wrong_side "clk off the middle at x $x"
        }
        if {[string match ghost_a_* $name] && $x < 0.75 * $die_width} {
            lappend wrong_side "$name far from the east corner at x $x"
        }
        if {[string match ghost_b_* $name] && $y < 0.75 * $die_height} {
            lappend wrong_side "$name far from the north corner at y $y"
        }
        if {[string match cand_* $name] && abs($y - $die_height / 2) > 0.1 * $die_height} {
            lappend wrong_side "$name off the middle at y $y"
        }
    }
}
result [expr {[llength $unplaced] == 0}] pins_placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] off met2 and met3 [lrange $wrong_layer 0 4]"

# Check the supply pins and the grid's layers
set supply_layers {}
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                lappend grid_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set grid_layers [lsort -unique $grid_layers]
set top_layer [[[ord::get_db_tech] findLayer $top_layer_target] getRoutingLevel]
set above {}
foreach layer $grid_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_layer} {
        lappend above $layer
    }
}
result [expr {[llength $above] == 0 && [llength $grid_layers] > 0}] grid_layers "grid on $grid_layers, top layer $top_layer_target"
if {$level eq "quarter"} {
    result [expr {$supply_layers eq "met4"}] supply_pins "supply pins on $supply_layers against met4"
}

# Check the macros and their orientation
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [$inst getName]
    }
}
if {[llength $orientations] == 0} {
    result [expr {[llength $blocks] == 0}] macros "[llength $blocks] macros where none belong"
} else {
    set wrong_orientation {}
    foreach {name orient} $orientations {
        set inst [$block findInst $name]
        foreach candidate $blocks {
            if {[string match "$name.*" $candidate]} {
                set inst [$block findInst $candidate]
            }
        }
        if {$inst eq "NULL"} {
            lappend wrong_orientation "$name missing"
        } elseif {[$inst getOrient] ne $orient} {
            lappend wrong_orientation "$name [$inst getOrient]"
        }
    }
    result [expr {[llength $wrong_orientation] == 0}] macro_orientation "[llength $wrong_orientation] wrong [lrange $wrong_orientation 0 4]"
}

# Check the keep-out
if {[llength $keep_out] == 3} {
    lassign $keep_out share_x share_y side
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set low_x [expr {($share_x * $die_width - $side / 2) * $dbu}]
    set low_y [expr {($share_y * $die_height - $side / 2) * $dbu}]
    set high_x [expr {$low_x + $side * $dbu}]
    set high_y [expr {$low_y + $side * $dbu}]
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
            lappend inside [$inst getName]
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 4} continue
                if {[$shape xMax] > $low_x && [$shape xMin] < $high_x && [$shape yMax] > $low_y && [$shape yMin] < $high_y} {
                    lappend inside "[$net getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    result [expr {[llength $inside] == 0}] keep_out "[llength $inside] objects inside [lrange $inside 0 4]"
}

# Trace the scan chains from scan_in to scan_out
# Repair may put buffers or pairs of inverters on a chain, so the trace passes
# through both and counts the inversions of each link.
proc next_scan_pins {net {inverted 0}} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin_name -> chain]} {
            lappend found [list block [[$inst findITerm "scan_out\[$chain\]"] getNet] $inverted]
        } elseif {[regexp {__(clk)?(bufinv|invlp|inv|bufbuf|buf|dlybuf4s[0-9]+)_|__dlygate|__dlymetal} [$master getName] -> clock kind]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[next_scan_pins [$output getNet] [expr {$inverted ^ ($kind in {inv invlp bufinv})}]]
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
            lappend found [list port $chain $inverted]
        }
    }
    return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[regexp {__e?df} $master]} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {[llength $plain_flops] == 0}] scan_flops "$scan_flops scan flops, [llength $plain_flops] plain [lrange $plain_flops 0 4]"

set chain_count 0
set chained 0
set chain_faults {}
set lengths {}
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
    incr chain_count
    set net [$port getNet]
    set length 0
    set last NULL
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} {
            set end "open"
            break
        }
        set next [next_scan_pins $net]
        if {[llength $next] != 1} {
            set end "[llength $next] branches at net [$net getName]"
            break
        }
        lassign [lindex $next 0] kind item inverted
        if {$inverted} {
            lappend chain_faults "chain $chain inverts after net [$net getName]"
        }
        if {$kind eq "port"} {
            set end [expr {$item == $chain ? "ok" : "scan_out\[$item\]"}]
            break
        } elseif {$kind eq "block"} {
            set net $item
        } else {
            incr length
            set last $item
            set net [[$item findITerm Q] getNet]
        }
    }
    if {$end ne "ok"} {
        lappend chain_faults "chain $chain ends at $end"
    }
    if {$length > $chain_limit_target} {
        lappend chain_faults "chain $chain holds $length flops"
    }

    # A chain must not end on a flop whose output only loads the next flop, as a synchronizer's first stage does
    if {$last ne "NULL"} {
        set data_loads 0
        set other_loads 0
        foreach pin [[[$last findITerm Q] getNet] getITerms] {
            if {![$pin isInputSignal]} continue
            set pin_name [[$pin getMTerm] getName]
            if {$pin_name eq "D"} {
                incr data_loads
            } elseif {$pin_name ne "SCD"} {
                incr other_loads
            }
        }
        if {$data_loads == 1 && $other_loads == 0} {
            lappend chain_faults "chain $chain ends on shift stage [$last getName]"
        }
    }
    lappend lengths $length
    incr chained $length
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result [expr {$chain_count == $expected_chain_ports}] chain_count "$chain_count chains against $expected_chain_ports"
result [expr {[llength $chain_faults] == 0}] chains "longest $longest of at most $chain_limit_target, [llength $chain_faults] faults [lrange $chain_faults 0 4]"
if {$level eq "quarter"} {
    result [expr {$chained == $scan_flops && $scan_flops > 0}] chain_cover "$chained of $scan_flops scan flops on chains"
}
finish
