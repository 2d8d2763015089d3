# After the clock tree: port budgets count from the mean arrival at the
# registers, which only exists now. Read the SDC again with the tree
# marked as built, then repair timing against it (eco.tcl).
source [file join [file dirname [info script]] clockfanout.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clockfanout::slow_sinks

set ::clock_tree_built 1
read_sdc $::env(HOPEITE_SDC)
estimate_parasitics -placement
report_clock_latency -clock acq_clk > $::env(REPORTS_DIR)/4_clock_latency.rpt

source [file join [file dirname [info script]] eco.tcl]
