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

# Wire parasitics for global-route repair
#
# Run r17's extraction against its own routes, per layer and over nets of
# at least 20 um with 90% of their length on one layer, gave 0.44 ohm/um
# on every signal layer and 20 ohm a via (the platform's estimate: 0.6 to
# 2.5 ohm/um and 2 ohm), and 0.187 fF/um on Metal5 against an estimate of
# 0.086. Long nets run on Metal5, so repair sized their drivers for half
# their load. Capacitance per routed micron predicted the extracted slack
# of the 20 worst paths to within 0.30 ns, against 0.67 ns for the same
# figure per global-route micron (run r17), so that is what is set here.
set_layer_rc -layer Metal2 -resistance 4.42E-04 -capacitance 1.38E-04
set_layer_rc -layer Metal3 -resistance 4.45E-04 -capacitance 1.83E-04
set_layer_rc -layer Metal4 -resistance 4.37E-04 -capacitance 1.63E-04
set_layer_rc -layer Metal5 -resistance 4.42E-04 -capacitance 1.87E-04
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-02
}

# Repair leaves a margin on slew and capacitance for what the estimate
# still misses per net (its capacitance ranges from 0.6 to 1.6 times the
# extracted value between the 10th and 90th percentile in run r17)
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# Setup repair keeps 0.1 ns in hand for the routed wires. In run r21 the
# worst path inside u_gcor was repaired to -0.237 ns on global routes and
# read -0.914 ns at sign-off.
set ::env(SETUP_SLACK_MARGIN) 0.1
