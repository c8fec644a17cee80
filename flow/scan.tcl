# Scan insertion by location

# Return the net of a port, made if the port has none
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Swap every flip-flop for its scan twin
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set plain [$master getName]
        if {![regsub {__(e?)df} $plain {__s\1df} twin_name]} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan: $plain has no scan twin $twin_name"
        }

        # Note the connections and place of the plain flop
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set origin [$inst getOrigin]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        # Put the twin in its place under the same name
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        $scan setOrient $orient
        $scan setOrigin {*}$origin
        $scan setPlacementStatus $status
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for scan flip-flops"
    return $swapped
}

# Return the port that clocks a pin, through buffers and clock gates
proc scan_clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set input NULL
        foreach pin [$cell getITerms] {
            set name [[$pin getMTerm] getName]
            if {[$pin isInputSignal] && $name in {A CLK}} {
                set input $pin
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan: no clock port behind [[$iterm getInst] getName]"
}

# Remove a net that drives nothing, with the cells that only fed it
proc scan_sweep {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            return
        }
    }
    set feeders {}
    foreach pin [$net getITerms] {
        set cell [$pin getInst]
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend feeders [$input getNet]
            }
        }
        odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    foreach feeder [lsort -unique $feeders] {
        scan_sweep $feeder
    }
}

# Return the flip-flop that a flop's output alone feeds at its D pin
proc scan_shift_follower {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    if {[llength $loads] != 1} {
        return NULL
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
        return NULL
    }
    return [$load getInst]
}

# Stitch the scan flops into chains by location
# domains maps each clock port to its chain numbers, for example {clk {0 1 2}}.
# A flop whose output feeds only the next flop, as in a synchronizer, keeps that
# flop as its successor, so that no chain ends on a synchronizer's first stage.
proc scan_stitch {domains limit report} {
    set block [ord::get_db_block]

    # Sort the scan flops by clock
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set clock [scan_clock_source [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            error "scan: [$inst getName] is clocked by $clock, which has no chains"
        }
        dict lappend flops $clock $inst
    }

    set lines {}
    dict for {clock chains} $domains {
        set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]

        # Link shift pairs into units
        set member {}
        foreach inst $members {
            dict set member $inst 1
        }
        set follower {}
        set led {}
        foreach inst $members {
            set next [scan_shift_follower $inst]
            if {$next ne "NULL" && [dict exists $member $next] && ![dict exists $led $next]} {
                dict set follower $inst $next
                dict set led $next 1
            }
        }
        set heads {}
        foreach inst $members {
            if {![dict exists $led $inst]} {
                lappend heads $inst
            }
        }

        # Start units at their heads, then break any ring that is left
        set units {}
        set placed {}
        foreach inst [concat $heads $members] {
            if {[dict exists $placed $inst]} continue
            set unit {}
            while {$inst ne "" && ![dict exists $placed $inst]} {
                lappend unit $inst
                dict set placed $inst 1
                set inst [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : ""}]
            }
            lassign [[lindex $unit 0] getLocation] x y
            lappend units [list $x $y $unit]
        }

        # Cut the flops into stripes of equal length from west to east
        set count [llength $members]
        set chain_count [llength $chains]
        if {$count > $chain_count * $limit} {
            error "scan: $count flops on $clock do not fit $chain_count chains of $limit"
        }
        set ordered_chains [lsort -real -index 1 [lmap chain $chains {
            list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xCenter]
        }]]
        set units [lsort -real -index 0 $units]
        set stripes {}
        set stripe {}
        set filled 0
        set stripe_index 0
        foreach unit $units {
            lappend stripe $unit
            incr filled [llength [lindex $unit 2]]
            if {$filled * $chain_count >= ($stripe_index + 1) * $count && $stripe_index < $chain_count - 1} {
                lappend stripes $stripe
                set stripe {}
                incr stripe_index
            }
        }
        lappend stripes $stripe
        while {[llength $stripes] < $chain_count} {
            lappend stripes {}
        }

        # Run up the west half of each stripe and down the east half
        foreach stripe $stripes entry $ordered_chains {
            set chain [lindex $entry 0]
            set half [expr {[llength $stripe] / 2}]
            set west [lsort -real -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
            set east [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
            set order {}
            foreach unit [concat $west $east] {
                lappend order {*}[lindex $unit 2]
            }
            if {[llength $order] > $limit} {
                error "scan: chain $chain holds [llength $order] flops, over $limit"
            }

            # Connect scan_in, each flop's output to the next scan input, and scan_out
            set previous [scan_port_net "scan_in\[$chain\]"]
            foreach inst $order {
                set scan_data [$inst findITerm SCD]
                if {[$scan_data getNet] ne "NULL"} {
                    $scan_data disconnect
                }
                $scan_data connect $previous
                set output [$inst findITerm Q]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
                }
                set previous [$output getNet]
            }
            set port [$block findBTerm "scan_out\[$chain\]"]
            set old [$port getNet]
            if {$old ne "NULL"} {
                $port disconnect
                scan_sweep $old
            }
            $port connect $previous
            set first [expr {[llength $order] ? [[lindex $order 0] getName] : "-"}]
            set last [expr {[llength $order] ? [[lindex $order end] getName] : "-"}]
            lappend lines [format "%-8s %5d %6d  %s  %s" $clock $chain [llength $order] $first $last]
            puts "scan: chain $chain on $clock holds [llength $order] flops"
        }
    }

    # Write the chain report
    set file [open $report w]
    puts $file [format "%-8s %5s %6s  %s  %s" clock chain flops first last]
    puts $file [join $lines \n]
    close $file
}
