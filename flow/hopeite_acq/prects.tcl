# Before the clock tree: root gates beside the pin, and no net left that
# only a route across an SRAM row could join
source [file join [file dirname [info script]] rootgates.tcl]
source [file join [file dirname [info script]] zones.tcl]

set cut [llength [zones::cut_off_nets]]
set moved [zones::move_to_strip]
zones::legalize
set buffered [zones::buffer_at_mouths sg13g2_buf_8 zone_buf]
zones::legalize
global_connect
utl::info FLW 932 "Nets cut off by SRAM rows: $cut, cells moved to the strip: $moved, mouth buffers: $buffered, left: [llength [zones::cut_off_nets]]"
