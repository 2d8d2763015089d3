# Flat constraints of one mode, written back from the final database
#   openroad -exit views_sdc.tcl   (ODB, MODE_SDC, OUT, SLOW_LIBS, FAST_LIBS, SPEF_SLOW, SPEF_FAST in env)

source [file join [file dirname [info script]] .. flow lib corners.tcl]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# The port budgets refer to the register nearest the mean clock arrival,
# which the budget procedure looks for only once it is told that the tree is
# built. It then propagates the clocks itself.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(OUT)
puts "views: [llength [all_clocks]] clocks written to $::env(OUT)"
