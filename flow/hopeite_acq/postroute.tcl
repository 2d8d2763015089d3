# Repair on the routed wires, in the router's own session
#
# Sourced after detailed routing and its antenna rounds. The repairs see
# extracted parasitics at the sign-off's capacitance spread (1.12 at the
# slow corner, 0.88 at the fast one), and only the nets that they touch
# are routed again, with the main pass's own arguments. Reloading the
# routed database in a session of its own instead made the router read
# its wires to off-grid SRAM and port pins as diagonal (DRT-1010, run r18).
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

proc postroute_extract {label} {
  set spef $::env(RESULTS_DIR)/5_2_route_$label
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef.slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $spef.fast.spef
  read_spef -corner slow $spef.slow.spef
  read_spef -corner fast $spef.fast.spef
}

proc postroute_summary {label} {
  utl::info FLW 960 [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (slow) %.3f ns (fast)" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Routed state
set_propagated_clock [all_clocks]
postroute_extract unrepaired
postroute_summary "Routed"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  > $reports/5_2_route_unrepaired.rpt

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

# Repairs, electrical first
#
# 1 x buffers stay out, because a wire that the estimate misses leaves
# such a buffer far over its slew limit
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Nets that the repair creates or changes get a Steiner estimate in place
# of the extracted wires they no longer have. Without it the new nets
# counted pin loads only, and fanout repair hung 488 fF on a 1 x buffer
# of the engine reset (run r21, recovery -3.487 ns). The source goes back
# to the routed wires before the incremental router ends, which otherwise
# calls the delay calculator on the edited nets' old parasitics and
# crashed the stage (signal 11).
est::set_parasitics_src placement
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
detailed_placement
check_placement -verbose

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
utl::info FLW 961 "Nets routed again after the repair: $dirty"

est::set_parasitics_src detailed_routing
global_route -end_incremental -allow_congestion
detailed_route {*}$::all_args

# Antennas of the rerouted nets, in rounds as after the main pass. One
# round left three nets on the BIST buses (run r21).
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}

# A second extraction in this session adds to the first (run r17's
# database read -3.57 ns on a second pass against -1.74 ns on the first),
# so the repaired state is judged by the final report and the sign-off.
