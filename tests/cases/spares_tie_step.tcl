# Tie step over the spare islands

# Run the tie step on a copy of the routed top without sparing the islands, as a flow would
# that created its spares before the step and did not skip them.
source [file join [file dirname [file normalize [info script]]] .. .. flow ties.tcl]
read_db $env(SPARE_DB)
set block [ord::get_db_block]

# Free the islands' tie cells and nets, as a flow would leave them that did not keep the spares
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Rename the tie cells and nets of the first run, whose names the step would take again
foreach inst [$block getInsts] {
    if {[regexp {^tie_\d+$} [$inst getName]]} {
        $inst rename routed_[$inst getName]
    }
}
foreach net [$block getNets] {
    if {[regexp {^constant_\d+$} [$net getName]]} {
        $net rename routed_[$net getName]
    }
}
tie_constant_loads $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
write_db $env(SPARE_BAD_DB)
