# Top-level abstract

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]
set results_dir [setting STAGE_DIR [stage_dir views]]
file mkdir $results_dir

# Write the abstract of the routed top
read_db [setting STAGE_INPUT [stage_dir final]/tsp.odb]
set lef_file $results_dir/tsp.lef
write_abstract_lef -bloat_occupied_layers $lef_file.full

# Find the keep-out and the layers that it keeps free
# The floorplan puts one obstruction on each of li1 to met4 over the keep-out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend keepout_boxes $key [[$box getTechLayer] getName]
}
if {[dict size $keepout_boxes] != 1} {
    error "abstract: expected one keep-out box among the obstructions, found [dict size $keepout_boxes]"
}
set keepout [lmap value [lindex [dict keys $keepout_boxes] 0] {expr {double($value) / $dbu}}]
set free_layers [dict get $keepout_boxes [lindex [dict keys $keepout_boxes] 0]]
foreach layer {li1 met1 met2 met3 met4} {
    if {$layer ni $free_layers} {
        error "abstract: the keep-out has no obstruction on $layer"
    }
}
# The wells stay open too, because the placement blockage keeps every cell out of the keep-out.
lappend free_layers nwell pwell
puts [format "Abstract: keep-out %.3f %.3f %.3f %.3f, open on %s" {*}$keepout $free_layers]

# Write a coordinate in microns as the abstract does
proc micron {value} {
    regsub {\.?0+$} [format %.3f $value] ""
}

# Return the parts of a rectangle outside the keep-out, as up to four rectangles
proc outside_keepout {rect} {
    lassign $rect x1 y1 x2 y2
    lassign $::keepout kx1 ky1 kx2 ky2
    if {$x2 <= $kx1 || $x1 >= $kx2 || $y2 <= $ky1 || $y1 >= $ky2} {
        return [list $rect]
    }
    set parts {}
    if {$y1 < $ky1} {
        lappend parts [list $x1 $y1 $x2 $ky1]
    }
    if {$y2 > $ky2} {
        lappend parts [list $x1 $ky2 $x2 $y2]
    }
    set middle_y1 [expr {max($y1, $ky1)}]
    set middle_y2 [expr {min($y2, $ky2)}]
    if {$x1 < $kx1} {
        lappend parts [list $x1 $middle_y1 $kx1 $middle_y2]
    }
    if {$x2 > $kx2} {
        lappend parts [list $kx2 $middle_y1 $x2 $middle_y2]
    }
    return $parts
}

# Cut the keep-out out of the obstructions on its free layers
# The bloated abstract closes every layer in use over the whole die, and the
# chip places its dose and process monitor in the keep-out.
set file [open $lef_file.full]
set lines [split [read $file] \n]
close $file
set output {}
set in_obstruction 0
set layer ""
set cut_count 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {!$in_obstruction} {
        if {$words eq "OBS"} {
            set in_obstruction 1
        }
        lappend output $line
        continue
    }
    if {$words eq "END"} {
        set in_obstruction 0
        lappend output $line
    } elseif {[llength $words] == 3 && [lindex $words 0] eq "LAYER" && [lindex $words 2] eq ";"} {
        set layer [lindex $words 1]
        lappend output $line
    } elseif {[llength $words] == 6 && [lindex $words 0] eq "RECT" && [lindex $words 5] eq ";"} {
        set rect [lrange $words 1 4]
        if {$layer ni $free_layers} {
            lappend output $line
            continue
        }
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        set parts [outside_keepout $rect]
        if {[llength $parts] != 1 || [lindex $parts 0] ne $rect} {
            incr cut_count
        }
        foreach part $parts {
            lappend output [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $part {micron $value}]]
        }
    } else {
        error "abstract: unexpected line in the obstructions of $lef_file.full: $line"
    }
}
if {$cut_count == 0} {
    error "abstract: no obstruction crossed the keep-out, so the abstract was not written as expected"
}
set file [open $lef_file w]
puts -nonewline $file [join $output \n]
close $file
file delete $lef_file.full
puts "Abstract: $cut_count obstruction rectangles cut at the keep-out, wrote $lef_file"
