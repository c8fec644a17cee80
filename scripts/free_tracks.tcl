# Free routing tracks for the register-map wires

# Read the settings
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "free tracks: $name is not set"
    }
    return $::env($name)
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file [required TRACKS_DB]
set out_file [required TRACKS_OUT]
set limit [setting TRACKS_LIMIT 16]
set window_um [setting TRACKS_WINDOW_UM 50]
set crossing_um [setting TRACKS_CROSSING_UM 20]
set layer_names {met2 met3 met4}
set register_pattern {u_config.response_rdata*}
file delete $out_file
set report {}

# Write the report so far with the reason, and stop
proc fail {message} {
    lappend ::report "free tracks: FAIL $message"
    set out [open $::out_file w]
    puts $out [join $::report \n]
    close $out
    puts [join $::report \n]
    error "free tracks: $message"
}

foreach {name value} [list TRACKS_LIMIT $limit TRACKS_WINDOW_UM $window_um TRACKS_CROSSING_UM $crossing_um] {
    if {![string is double -strict $value] || $value <= 0} {
        fail "$name is not a positive number: '$value'"
    }
}

# Read the database
# The routed database holds its technology and masters, so no LEF is read.
set started [clock milliseconds]
if {[catch {read_db $db_file} message]} {
    fail "the database $db_file can't be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "the database $db_file holds no block"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
lappend report "free tracks: database $db_file" "free tracks: limit $limit"

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Find the macros that bound the path
proc macro_box {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no macro $name in the database"
    }
    return [$inst getBBox]
}

set column_east 0
set column_west {}
foreach index {0 1 2 3} {
    set road_map($index) [macro_box u_road_map$index.u_macro]
    set column_east [expr {max($column_east, [$road_map($index) xMax])}]
    lappend column_west [$road_map($index) xMin]
}
set column_west [tcl::mathfunc::min {*}$column_west]
set gap_east [expr {min([[macro_box u_hit_buffer0.u_macro] xMin], [[macro_box u_hit_buffer2.u_macro] xMin])}]
set channel_a [list [$road_map(0) yMax] [$road_map(1) yMin]]
set channel_b [list [$road_map(2) yMax] [$road_map(3) yMin]]
if {$gap_east <= $column_east} {
    fail "no column gap between x [um $column_east] and [um $gap_east] um"
}
lappend report "free tracks: column gap x [um $column_east] to [um $gap_east] um" \
    "free tracks: channel A y [um [lindex $channel_a 0]] to [um [lindex $channel_a 1]] um, channel B y [um [lindex $channel_b 0]] to [um [lindex $channel_b 1]] um"

# Find the response register in the column gap
# Some of its flops may sit in channel A. Only those whose centre lies in the gap set the
# register's span, since the wires end where the gap reaches it.
set register_flops 0
set gap_flops 0
foreach inst [$block getInsts] {
    if {![string match $register_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    incr register_flops
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $column_east || $centre > $gap_east} continue
    if {$gap_flops == 0} {
        set register_low [$box yMin]
        set register_high [$box yMax]
    }
    incr gap_flops
    set register_low [expr {min($register_low, [$box yMin])}]
    set register_high [expr {max($register_high, [$box yMax])}]
}
if {$register_flops == 0} {
    fail "response register not found: no flop matches $register_pattern"
}
if {$gap_flops == 0} {
    fail "response register not found in the column gap: none of its $register_flops flops lies there"
}
if {$register_low < [lindex $channel_a 1] || $register_high > [lindex $channel_b 0]} {
    fail "response register y [um $register_low] to [um $register_high] um is not between channel A and channel B"
}
lappend report "free tracks: response register $gap_flops of $register_flops flops in the column gap, y [um $register_low] to [um $register_high] um"

# Cut the path into windows
# Each channel, where the input stage sits, is cut along its length into equal windows of at most
# TRACKS_WINDOW_UM over its whole height, and each mouth is one window of TRACKS_CROSSING_UM centred
# on the road maps' east edge, both counted on the horizontal layers. The gap between each channel
# and the register is cut into equal windows of at most TRACKS_WINDOW_UM, counted on the vertical
# layers. A window is {name wire_direction x_low y_low x_high y_high}.
set window [expr {round($window_um * $dbu)}]
set crossing [expr {round($crossing_um * $dbu)}]
set windows {}
proc add_mouth {name channel} {
    lappend ::windows [list $name HORIZONTAL [expr {$::column_east - $::crossing / 2}] [lindex $channel 0] \
        [expr {$::column_east + $::crossing / 2}] [lindex $channel 1]]
}
proc add_channel {prefix channel} {
    set low $::column_west
    set high [expr {$::column_east - $::crossing / 2}]
    set count [expr {max(1, int(ceil(double($high - $low) / $::window)))}]
    for {set index 0} {$index < $count} {incr index} {
        set x_low [expr {$low + ($high - $low) * $index / $count}]
        set x_high [expr {$low + ($high - $low) * ($index + 1) / $count}]
        lappend ::windows [list ${prefix}_[expr {$index + 1}] HORIZONTAL $x_low [lindex $channel 0] $x_high [lindex $channel 1]]
    }
}
proc add_gap {prefix low high} {
    set count [expr {max(1, int(ceil(double($high - $low) / $::window)))}]
    for {set index 0} {$index < $count} {incr index} {
        set y_low [expr {$low + ($high - $low) * $index / $count}]
        set y_high [expr {$low + ($high - $low) * ($index + 1) / $count}]
        lappend ::windows [list ${prefix}_[expr {$index + 1}] VERTICAL $::column_east $y_low $::gap_east $y_high]
    }
}
add_channel channel_a $channel_a
add_mouth channel_a_mouth $channel_a
add_gap gap_a [lindex $channel_a 1] $register_low
add_gap gap_b $register_high [lindex $channel_b 0]
add_mouth channel_b_mouth $channel_b
add_channel channel_b $channel_b

# Find the layers and their track grids
foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        fail "no routing layer $name"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no track grid for $name"
    }
    set layers($name) $layer
    set grids($name) $grid
    set shapes($name) {}
}

# Keep the shapes near the path
# The margin covers the largest spacing of the layers.
set margin [expr {5 * $dbu}]
set area_x_low [expr {$column_west - $margin}]
set area_x_high [expr {max($gap_east, $column_east + $crossing / 2) + $margin}]
set area_y_low [expr {[lindex $channel_a 0] - $margin}]
set area_y_high [expr {[lindex $channel_b 1] + $margin}]

proc near {x_low y_low x_high y_high} {
    return [expr {$x_high >= $::area_x_low && $x_low <= $::area_x_high && $y_high >= $::area_y_low && $y_low <= $::area_y_high}]
}

proc keep {source layer x_low y_low x_high y_high} {
    if {$layer eq "NULL"} return
    set name [$layer getName]
    if {![info exists ::shapes($name)] || ![near $x_low $y_low $x_high $y_high]} return
    lappend ::shapes($name) [list $x_low $y_low $x_high $y_high]
    dict incr ::kept $source
}

proc keep_box {source box} {
    if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
            keep $source [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
        }
    } else {
        keep $source [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

set kept [dict create wire 0 special 0 cell 0 obstruction 0 pin 0 fill 0]

# Collect routed wires and vias of every net
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed_nets 0
set unrouted_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted_nets
        }
        continue
    }
    incr routed_nets
    set box [$wire getBBox]
    if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] via_x via_y
            foreach via_box [$via getBoxes] {
                keep wire [$via_box getTechLayer] [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                    [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]
            }
        } else {
            keep wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
if {$unrouted_nets > 0} {
    fail "$unrouted_nets nets with two or more pins have no routed wire, so the database is not routed"
}
if {[dict get $kept wire] == 0} {
    fail "no routed wire near the path in $routed_nets routed nets"
}

# Collect special wires
foreach net [$block getNets] {
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                keep_box special $box
            }
        }
    }
}

# Collect pins and obstructions of the placed cells and macros
# Each master's shapes on the counted layers are read once.
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists master_shapes($master_name)]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        set master_shapes($master_name) {}
        foreach master_box $boxes {
            if {[$master_box isVia]} {
                set parts [$master_box getViaBoxes]
            } else {
                set parts [list $master_box]
            }
            foreach part $parts {
                set layer [$part getTechLayer]
                if {$layer ne "NULL" && [info exists shapes([$layer getName])]} {
                    lappend master_shapes($master_name) [list $layer [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                }
            }
        }
    }
    if {[llength $master_shapes($master_name)] == 0} continue
    set transform [$inst getTransform]
    foreach master_shape $master_shapes($master_name) {
        lassign $master_shape layer x_low y_low x_high y_high
        set rect [odb::Rect]
        $rect init $x_low $y_low $x_high $y_high
        $transform apply $rect
        keep cell $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Collect block obstructions, pins and fill
foreach obstruction [$block getObstructions] {
    keep_box obstruction [$obstruction getBBox]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            keep_box pin $box
        }
    }
}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    keep fill [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
lappend report "free tracks: shapes near the path, [join [lmap {source count} $kept {list $count $source}] {, }]"

# List a layer's tracks across a window
# Each entry is {origin step first last}, one for every pattern of the grid that reaches the window.
proc window_tracks {grid direction low high} {
    set tracks {}
    if {$direction eq "VERTICAL"} {
        set patterns [$grid getNumGridPatternsX]
    } else {
        set patterns [$grid getNumGridPatternsY]
    }
    for {set index 0} {$index < $patterns} {incr index} {
        if {$direction eq "VERTICAL"} {
            lassign [$grid getGridPatternX $index] origin count step
        } else {
            lassign [$grid getGridPatternY $index] origin count step
        }
        set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
        set last [expr {min($count - 1, int(floor(double($high - $origin) / $step)))}]
        if {$first <= $last} {
            lappend tracks [list $origin $step $first $last]
        }
    }
    return $tracks
}

# Count the free tracks of every window
# A track is free over a window when no shape on its layer comes closer to its centre line than
# half the layer's width plus the spacing that the shape's width asks for. The smallest total of
# any window is the path's figure.
set rows {}
set best_name ""
foreach window_entry $windows {
    lassign $window_entry name direction x_low y_low x_high y_high
    if {$direction eq "VERTICAL"} {
        set across [list $x_low $x_high]
        set along [list $y_low $y_high]
    } else {
        set across [list $y_low $y_high]
        set along [list $x_low $x_high]
    }
    lassign $along along_low along_high
    set total 0
    set cells {}
    set counted_layers 0
    foreach name_of_layer $layer_names {
        set layer $layers($name_of_layer)
        if {[$layer getDirection] ne $direction} {
            lappend cells [format %9s -]
            continue
        }
        incr counted_layers
        set tracks [window_tracks $grids($name_of_layer) $direction {*}$across]
        set track_count 0
        foreach pattern $tracks {
            lassign $pattern origin step first last
            incr track_count [expr {$last - $first + 1}]
        }
        if {$track_count == 0} {
            fail "no $name_of_layer track crosses window $name"
        }
        set half_width [expr {[$layer getWidth] / 2}]
        array unset blocked
        foreach rect $shapes($name_of_layer) {
            lassign $rect shape_x_low shape_y_low shape_x_high shape_y_high
            if {$direction eq "VERTICAL"} {
                lassign [list $shape_x_low $shape_x_high $shape_y_low $shape_y_high] low high start end
            } else {
                lassign [list $shape_y_low $shape_y_high $shape_x_low $shape_x_high] low high start end
            }
            if {$end <= $along_low || $start >= $along_high} continue
            set width [expr {min($high - $low, $end - $start)}]
            set run [expr {min($end, $along_high) - max($start, $along_low)}]
            set clearance [expr {$half_width + [$layer getSpacing $width $run]}]
            foreach pattern $tracks {
                lassign $pattern origin step first last
                set from [expr {max($first, int(floor(double($low - $clearance - $origin) / $step)) + 1)}]
                set to [expr {min($last, int(ceil(double($high + $clearance - $origin) / $step)) - 1)}]
                for {set index $from} {$index <= $to} {incr index} {
                    set blocked($origin,$step,$index) 1
                }
            }
        }
        set free [expr {$track_count - [array size blocked]}]
        incr total $free
        lappend cells [format %9s $free/$track_count]
    }
    if {$counted_layers == 0} {
        fail "no layer of $layer_names runs [string tolower $direction] in window $name"
    }
    lappend rows [format "%-16s %9s %9s %9s %9s %s %5d" $name [um $x_low] [um $x_high] [um $y_low] [um $y_high] [join $cells " "] $total]
    if {$best_name eq "" || $total < $best_total} {
        set best_name $name
        set best_total $total
    }
}

# Write the report
lappend report "" [format "%-16s %9s %9s %9s %9s %9s %9s %9s %5s" window x_low x_high y_low y_high {*}$layer_names free]
lappend report {*}$rows ""
lappend report "free tracks: bottleneck $best_total at $best_name"
if {$best_total < $limit} {
    fail "bottleneck $best_total at $best_name is below the limit of $limit"
}
lappend report "free tracks: PASS bottleneck $best_total at $best_name, limit $limit"
set out [open $out_file w]
puts $out [join $report \n]
close $out
puts [join $report \n]
puts "free tracks: done in [expr {([clock milliseconds] - $started) / 1000.0}] s"
