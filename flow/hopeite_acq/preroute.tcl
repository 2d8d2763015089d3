# Before global routing: layer capacities, and a last pass over the nets
# that the repairs may have cut off by an SRAM row
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] zones.tcl]
set cut [llength [zones::cut_off_nets]]
set buffered [zones::buffer_at_mouths sg13g2_buf_8 zone_routebuf]
zones::legalize
global_connect
utl::info FLW 934 "Nets cut off by SRAM rows before routing: $cut, mouth buffers: $buffered, left: [llength [zones::cut_off_nets]]"
