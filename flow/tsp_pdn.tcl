# Top-level power grid

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir pdn]]
file mkdir $results_dir

read_stage floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Connect cells, SRAMs and partitions to the supplies
# Macro supply pins are found by their use in the LEF, so the partition's abstract may name its own.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
        foreach mterm [$master getMTerms] {
            switch [$mterm getSigType] {
                POWER { add_global_connection -net VDD -inst_pattern .* -pin_pattern "^[$mterm getName]\$" -power }
                GROUND { add_global_connection -net VSS -inst_pattern .* -pin_pattern "^[$mterm getName]\$" -ground }
            }
        }
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the clock paths that the straps must leave free
# The H-tree leaves the clk pin north on met4 and runs along the block's horizontal channel on met5.
set clock_pin [[$block findBTerm clk] getBBox]
set clock_lane [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set quarter_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $quarter_cell} {
        lappend quarter_ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set quarter_ys [lsort -integer -unique $quarter_ys]
set horizontal_channel [expr {([lindex $quarter_ys 1] + [lindex $quarter_ys 2]) / 2.0 / $dbu}]

# Core grid
# Straps of one net repeat every pitch, with the other net half a pitch away.
# Offsets put the clock lane and the horizontal channel half-way between a VDD and a VSS strap.
set met4_width 1.6
set met4_pitch 40.0
set met5_width 4.0
set met5_pitch 50.0
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set met4_offset [expr {fmod($clock_lane - $core_x - $met4_pitch / 4 - $met4_width / 2, $met4_pitch / 2)}]
set met5_offset [expr {fmod($horizontal_channel - $core_y - $met5_pitch / 4 - $met5_width / 2, $met5_pitch / 2)}]
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid top_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# Drop the met5 straps onto the macros' met4 supply pins
define_pdn_grid -name sram_grid -macro -cells {sky130_sram_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
define_pdn_grid -name quarter_grid -macro -cells [list $quarter_cell] -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid quarter_grid -layers {met4 met5}

pdngen

# Add the feed points at the strap ends
# The supplies enter only where the met5 straps meet the west and east die edges, so drop is judged from real feeds.
set met5 [$tech findLayer met5]
set feed_length 5.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set feeds 0
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            if {[$wire_box isVia] || [$wire_box getTechLayer] ne $met5} {
                continue
            }
            foreach edge_x [list 0 [$die xMax]] {
                if {[$wire_box xMin] > $edge_x || [$wire_box xMax] < $edge_x} {
                    continue
                }
                set x1 [expr {max($edge_x - round($feed_length * $dbu), [$wire_box xMin])}]
                set x2 [expr {min($edge_x + round($feed_length * $dbu), [$wire_box xMax])}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x1 [$wire_box yMin] $x2 [$wire_box yMax]
                $bpin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    puts "Power grid: $net_name has $feeds feed points on met5"
    if {$feeds == 0} {
        error "$net_name has no feed point"
    }
}

# Check that nothing of the grid lies in the keep-out below met5
set keepout_shapes 0
foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire_box [$swire getWires] {
                if {[$wire_box isVia]} {
                    set via [$wire_box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire_box getBlockVia]
                    }
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$wire_box getTechLayer]
                }
                if {$layer ne [$obstruction_box getTechLayer]} {
                    continue
                }
                if {[$wire_box xMax] > [$obstruction_box xMin] && [$wire_box xMin] < [$obstruction_box xMax]
                        && [$wire_box yMax] > [$obstruction_box yMin] && [$wire_box yMin] < [$obstruction_box yMax]} {
                    incr keepout_shapes
                }
            }
        }
    }
}
puts "Power grid: $keepout_shapes supply shapes in the keep-out below met5"
if {$keepout_shapes > 0} {
    error "supply shapes in the keep-out"
}

# Check each supply from its feed points
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $results_dir/pdn.odb
write_def $results_dir/pdn.def
puts "Power grid: written $results_dir/pdn.odb"
