# Repair on the routed database, in a session of its own
#
# The routed layout is extracted afresh and repaired on those parasitics
# at both corners. The wires of every net that the repair touched are
# removed, and those nets are routed again, globally and then in detail.
# In the router's own session the same incremental reroute crashed with
# signal 11 in two of three runs (r23, r25); in a fresh session it ran in
# every replay. The detailed router is called once, so there is no
# antenna round here, and the route stage's own rounds stand.
source $::env(FLOW_LIB)/corners.tcl
read_sdc $::env(SDC)
source $::env(BLOCK_DIR)/preroute.tcl
set block [ord::get_db_block]
remove_fillers

# Extraction at the sign-off's capacitance spread
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(WORK)/slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(WORK)/fast.spef
read_spef -corner slow $::env(WORK)/slow.spef
read_spef -corner fast $::env(WORK)/fast.spef
set_propagated_clock [all_clocks]

proc eco_summary {label} {
  utl::info FLW 970 [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_summary "Extracted"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/5_4_eco_before.rpt

# Drivers left over their slew or capacitance limit
#
# The kit has some gates in one size only (sg13g2_o21ai_1), and where such
# a gate drives a long channel wire the repair's rebuffering gave up
# (RSZ-0075), leaving 3.9 ns of slew (run r24). Each such driver gets a
# strong buffer beside it, which then drives the routed wire.
proc eco_buffer_drivers {} {
  set block [ord::get_db_block]
  set report $::env(WORK)/violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set drivers [dict create]
  set lines [open $report]
  while {[gets $lines line] >= 0} {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    dict set drivers [$net getName] [list $driver [get_nets -of_objects $pin]]
  }
  close $lines
  set added 0
  dict for {name item} $drivers {
    lassign $item driver sta_net
    lassign [$driver getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_drive -net_name eco_drive_net
    incr added
  }
  utl::info FLW 972 "Drivers over their slew or capacitance limit given a buffer: $added"
}

# Cells and connections before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

# Repairs, electrical first. New nets have no extracted wire, so only
# buffers strong enough for a wire that the repair does not see are used.
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
eco_buffer_drivers
detailed_placement
check_placement -verbose
eco_summary "Repaired, old wires on changed nets"

# Wires go from every net whose cells changed, moved or were added
set dirty 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] ||
    [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [$inst getName]
      if { ![dict exists $before $key] || [dict get $before $key] ne [list [$inst getLocation] [[$inst getMaster] getName]] } {
        set changed 1
        break
      }
    }
  }
  if { $changed && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr dirty
  }
}
utl::info FLW 971 "Nets routed again after the repair: $dirty"

global_route -end_incremental -allow_congestion
# The router reads its own wires to off-grid SRAM and port pins as
# non-orthogonal here (DRT-1010) and stops at its first round (run r25)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ODB_OUT)
