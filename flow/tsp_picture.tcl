# Picture of a top-level layout

source [file join [file dirname [file normalize [info script]]] tsp_load.tcl]

set def_file [setting PICTURE_DEF [stage_dir place]/place.def]
set image_file [setting PICTURE $build_dir/tsp/tsp_placed.png]
read_def $def_file

# Load the router's congestion report as markers, when one is given
set marker_file [setting PICTURE_MARKERS ""]
set markers NULL
if {$marker_file ne "" && [file size $marker_file] == 0} {
    puts "Picture: no congestion markers in $marker_file"
} elseif {$marker_file ne ""} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $marker_file]
    puts "Picture: [$markers getMarkerCount] congestion markers"
}

# Mark the instances whose names match a pattern, when one is given, and hide the signal wires on request
set highlight [setting PICTURE_HIGHLIGHT ""]
set show_signals [setting PICTURE_SIGNALS 1]

# Hide supplies, taps and tracks, so the placed logic shows
# The display controls work only inside a GUI session, which gui::show opens and closes here.
proc draw_layout {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Tracks/*" visible false
    if {!$::show_signals} {
        gui::set_display_controls "Nets/Signal" visible false
        gui::set_display_controls "Nets/Clock" visible false
    }
    if {$::markers ne "NULL"} {
        gui::select_marker_category $::markers
    }
    if {$::highlight ne ""} {
        select -type Inst -name $::highlight -highlight 0
    }
    gui::fit
    save_image -width [setting PICTURE_WIDTH 2000] $::image_file
}
gui::show draw_layout false
puts "Picture: $image_file"
