# Timing model of one corner, from the final database and that corner's parasitics
#   openroad -exit views_liberty.tcl   (ODB, LIBS, SPEF, FUNC_SDC, MODEL_SDC, CORNER, OUT in env)

# Only this corner's libraries are loaded. With a second corner in the
# session the model takes the slow delays, and the fast view would hide
# hold misses.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Model constraints
# The functional SDC without set_driving_cell, because write_timing_model
# would count the driver's delay into every input arc, and the chip's own
# driver takes its place.
set source [open $::env(FUNC_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  puts "views: no set_driving_cell in $::env(FUNC_SDC), which is not the functional SDC"
  exit 1
}
set out [open $::env(MODEL_SDC) w]
puts $out [join $kept "\n"]
close $out
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# The model carries the insertion delay as each clock pin's latency
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(OUT)
puts "views: $::env(CORNER) timing model written, $dropped driving cells left out"
