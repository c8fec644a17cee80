# Column gap blocked below the response register

# Read the routed top
foreach name {TRACKS_DB TRACKS_BLOCKED_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "blocked copy: $name is not set"
    }
}
read_db $::env(TRACKS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the column gap and the response register in it
set gap_west [[[$block findInst u_road_map1.u_macro] getBBox] xMax]
set gap_east [[[$block findInst u_hit_buffer2.u_macro] getBBox] xMin]
set register_low ""
foreach inst [$block getInsts] {
    if {![string match {u_config.response_rdata*} [$inst getName]]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $gap_west || $centre > $gap_east} continue
    if {$register_low eq "" || [$box yMin] < $register_low} {
        set register_low [$box yMin]
    }
}
if {$register_low eq ""} {
    error "blocked copy: no flop of the response register in the column gap"
}

# Block the gap's full width for 20 um below the register
# met4 gets a block obstruction and met2 a ground strap, so that both kinds of shape are read.
set y_low [expr {$register_low - 20 * $dbu}]
odb::dbObstruction_create $block [$tech findLayer met4] $gap_west $y_low $gap_east $register_low
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap [$tech findLayer met2] $gap_west $y_low $gap_east $register_low STRIPE
puts [format "blocked copy: met2 and met4 blocked at x %.2f to %.2f um, y %.2f to %.2f um" \
    [expr {double($gap_west) / $dbu}] [expr {double($gap_east) / $dbu}] \
    [expr {double($y_low) / $dbu}] [expr {double($register_low) / $dbu}]]

write_db $::env(TRACKS_BLOCKED_DB)
