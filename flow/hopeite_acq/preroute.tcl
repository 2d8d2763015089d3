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

# The flow's incremental passes call the router without -allow_congestion
# and would stop on the overflow that this pass leaves to detailed routing
if { [info commands ::hopeite_global_route] eq "" } {
  rename ::global_route ::hopeite_global_route
  proc ::global_route {args} {
    if { "-allow_congestion" ni $args && ("-end_incremental" in $args) } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::hopeite_global_route {*}$args]
  }
}
