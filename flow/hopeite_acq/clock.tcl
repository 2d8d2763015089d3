# After the clock tree: port budgets count from the mean arrival at the
# registers, which only exists now. Read the SDC again with the tree
# marked as built, then repair timing against it (eco.tcl).
set ::clock_tree_built 1
read_sdc $::env(HOPEITE_SDC)

# The tree builder joins sinks across SRAM rows, so its cut-off nets get
# a buffer at the mouth of their zone before any timing is read
source [file join [file dirname [info script]] zones.tcl]
set cut [llength [zones::cut_off_nets]]
set buffered [zones::buffer_at_mouths sg13g2_buf_8 zone_clkbuf]
zones::legalize
global_connect
utl::info FLW 933 "Nets cut off by SRAM rows after the tree: $cut, mouth buffers: $buffered, left: [llength [zones::cut_off_nets]]"

estimate_parasitics -placement
report_clock_latency -clock acq_clk > $::env(REPORTS_DIR)/4_clock_latency.rpt

# Latency by unit at the slow corner
set latency [dict create]
foreach pin [get_pins -of_objects [all_registers -clock acq_clk] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && $arrival ne "INF" } {
    dict lappend latency [lindex [split [get_full_name $pin] /] 0] $arrival
  }
}
set report [open $::env(REPORTS_DIR)/4_clock_latency.rpt a]
puts $report "\nacq_clk register latency by unit, slow corner (ns)"
dict for {unit values} $latency {
  set values [lsort -real $values]
  puts $report [format "%-16s %6d  min %.2f  median %.2f  max %.2f" $unit [llength $values] \
    [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}
close $report

source [file join [file dirname [info script]] eco.tcl]
