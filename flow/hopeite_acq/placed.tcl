# After global placement (POST_GLOBAL_PLACE_TCL): the strip region goes,
# then the scan chains are stitched by the cells' final global positions.
set placed_dir [file dirname [file normalize [info script]]]
source [file join $placed_dir release.tcl]
source [file join $placed_dir stitch.tcl]
