# Before global routing: layer capacities, and the clock nets' double
# spacing taken off. The router otherwise gave up that rule one net per
# round of ten iterations, six rounds in before it was stopped (run r14).
source [file join [file dirname [info script]] route.tcl]

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 940 "Non-default rules taken off $cleared clock nets"
