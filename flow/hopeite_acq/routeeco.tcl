# Repair on the routed database, in a session of its own
#
# The routed layout, extracted in a session before this one (extract.tcl),
# is repaired on those parasitics at both corners. The wires of every net
# that the repair touched are removed, and those nets are routed again,
# globally and then in detail, with antenna rounds after it as in the route
# stage. In the router's own session the same incremental reroute crashed
# with signal 11 in two of three runs (r23, r25).
source $::env(FLOW_LIB)/corners.tcl
read_sdc $::env(SDC)
source $::env(BLOCK_DIR)/preroute.tcl
set block [ord::get_db_block]
remove_fillers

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

# A net whose only loads are buffers that this stage added. Its extracted
# wire stays with it in the timer until it is routed again, although the
# buffer now drives that wire, so it reads over its limits still: in run
# r27's first round every one of the 15 buffered drivers was buffered a
# second time in series.
proc eco_buffered {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match *eco_* [[$iterm getInst] getName]] } {
      return 0
    }
  }
  return 1
}

# Weak drivers of long wires on the worst setup paths
#
# Cells of size 1 or 2 that drive a long wire on a path within
# PATH_SLACK_NS of failing get a buffer beside them, which then drives the
# routed wire. The repair's own rebuffering gives up on such drivers once
# the wires are extracted (RSZ-0075), and its pin swaps and resizes read
# better than they route: in a third round on run r26's layout, with only
# 90 nets routed again, the repair estimated +0.059 ns and the extraction
# read -0.331 ns on u_gcor/length_ng[5] to the enable of u_gcor/_14188_,
# where an sg13g2_nand2_2 and an sg13g2_nor2_2 drive 84 fF and 91 fF.
proc eco_buffer_paths {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::find_scene slow]
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $::env(PATH_COUNT) \
                  -endpoint_path_count 1 -slack_max $::env(PATH_SLACK_NS)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || [catch {$iterm getInst} inst] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { ![regexp {_[12]$} $master] || [regexp {^sg13g2_(buf|dlygate|.*lgcp)} $master] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [eco_buffered $net] } {
        continue
      }
      set sta_net [get_nets -of_objects $pin]
      set wire [$sta_net wire_capacitance $scene max]
      if { $wire > $::env(PATH_WIRE_FF) * 1e-15 } {
        dict set nets [$net getName] [list $iterm $sta_net $wire]
      }
    }
  }
  set added 0
  dict for {name item} $nets {
    lassign $item iterm sta_net wire
    lassign [$iterm getAvgXY] ok x y
    set cell [expr {$wire > 150e-15 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -buffer_cell $cell -net $sta_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_path -net_name eco_path_net
    incr added
  }
  utl::info FLW 977 "Weak drivers of long wires on paths within $::env(PATH_SLACK_NS) ns given a buffer: $added"
}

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
    if { $driver eq "NULL" || [eco_buffered $net] } {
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
  return $added
}

# Clock buffers on long clock wires
#
# A clock buffer whose net reads more slew at the slow corner than
# CLOCK_SLEW_NS once extracted is given the next size up. In run r25 the
# ring registers' level-3 net (one sg13g2_buf_8, four leaf buffers up to
# 800 um apart, 0.52 pF) read 0.42 ns of slew and held the BIST registers
# 0.55 ns behind the mean of the port registers.
proc eco_clock_drivers {} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  set unmatched 0
  foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets -quiet [$db_net getName]]
    if { $net eq "" } {
      incr unmatched
      continue
    }
    set driver ""
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] eq "output" } {
        set driver $pin
        continue
      }
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if { $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $driver eq "" || $worst <= $::env(CLOCK_SLEW_NS) } {
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if { $size < 0 || $size == [llength $sizes] - 1 } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
    incr resized
  }
  if { $unmatched > 0 } {
    utl::error FLW 974 "Clock nets not found by name in the timer: $unmatched"
  }
  utl::info FLW 973 "Clock buffers given the next size up: $resized"
}

# Long clock nets behind the strongest clock buffer
#
# A clock net that still reads more slew than CLOCK_SLEW_NS at the slow
# corner once its driver is an sg13g2_buf_16 is slow for its wire, not for
# its driver. Its loads are split into two groups by position (two-means,
# seeded by the two loads farthest apart; antenna diodes go with the
# nearer group but do not seed it), and each group with a load more than
# CLOCK_SPLIT_UM from the driver is driven by an sg13g2_buf_16 halfway
# between the driver and the group's centre. In run r28 the ring
# registers' net clknet_3_3__leaf_clk_ring_regs (12 loads up to 918 um
# away) came back from its reroute with 537 fF and 2.9 kohm in place of
# 469 fF and 2.1 kohm; its western leaves read 0.87 ns of slew, and the
# BIST registers behind them were 0.75 ns later than the mean of the port
# registers at the slow corner. It runs before the clock drivers are
# resized, so that it acts only on nets whose driver was already the
# strongest in the round before.
proc eco_clock_split {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(CLOCK_SPLIT_UM) * $dbu}]
  set split {}
  foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets -quiet [$db_net getName]]
    if { $net eq "" } {
      continue
    }
    set driver ""
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] eq "output" } {
        set driver $pin
        continue
      }
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if { $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $driver eq "" || $worst <= $::env(CLOCK_SLEW_NS) } {
      continue
    }
    set driver_iterm [sta::sta_to_db_pin $driver]
    if { [[[$driver_iterm getInst] getMaster] getName] ne "sg13g2_buf_16" } {
      continue
    }
    lassign [$driver_iterm getAvgXY] ok dx dy
    set loads {}
    set diodes {}
    foreach iterm [$db_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if { [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
        lappend diodes [list $iterm $x $y]
      } else {
        lappend loads [list $iterm $x $y]
      }
    }
    if { [llength $loads] < 2 } {
      continue
    }
    lappend split [list $db_net $dx $dy $loads $diodes]
  }
  set added 0
  foreach item $split {
    lassign $item db_net dx dy loads diodes
    # Seeds: the two loads farthest apart
    set best -1
    foreach a $loads {
      foreach b $loads {
        set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
        if { $d > $best } {
          set best $d
          set centres [list [lrange $a 1 2] [lrange $b 1 2]]
        }
      }
    }
    for {set pass 0} {$pass < 10} {incr pass} {
      set groups [list {} {}]
      foreach load $loads {
        lassign $load iterm x y
        set side [eco_nearer $centres $x $y]
        lset groups $side [concat [lindex $groups $side] [list $load]]
      }
      set centres [lmap group $groups centre $centres {
        if { [llength $group] == 0 } { set centre } else { eco_centre $group }
      }]
    }
    set far [lmap group $groups {
      set any 0
      foreach load $group {
        lassign $load iterm x y
        if { abs($x - $dx) + abs($y - $dy) > $limit } {
          set any 1
        }
      }
      set any
    }]
    foreach diode $diodes {
      lassign $diode iterm x y
      set side [eco_nearer $centres $x $y]
      lset groups $side [concat [lindex $groups $side] [list $diode]]
    }
    foreach group $groups centre $centres group_far $far {
      if { !$group_far } {
        continue
      }
      lassign $centre cx cy
      set pins [lmap load $group {get_pins [[lindex $load 0] getName]}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
        -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
        -buffer_name eco_clock -net_name eco_clock_net
      incr added
    }
  }
  utl::info FLW 978 "Clock nets split by a buffer for their far loads: $added buffers on [llength $split] nets"
}

proc eco_nearer {centres x y} {
  lassign [lindex $centres 0] x0 y0
  lassign [lindex $centres 1] x1 y1
  expr {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0) ? 1 : 0}
}

proc eco_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach load $group {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
}

# Inputs that reach logic without a buffer
#
# The scan stitch joins some scan inputs straight to their chain's first
# flop (run r25: scan_in[4], [5], [6], [8]). Each input whose net reaches
# anything but a buffer, a delay cell or a diode gets a buffer beside its
# pin. Inputs held constant in every mode are left as they are.
proc eco_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}
         || [$bterm getName] in $::env(CONSTANT_INPUTS) } {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if { ![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]] } {
        set bare 1
      }
    }
    if { !$bare } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name eco_port -net_name eco_port_net
    incr added
  }
  utl::info FLW 975 "Inputs given a buffer: $added"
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
# Delay cells are kept for hold: with the small buffers barred, the
# electrical repair took an sg13g2_dlygate4sd3_1 as the buffer of a reset
# fanout net, which then drove 412 fF with 2.6 ns of slew and cost 2.08 ns
# of recovery (run r26, first round).
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2 $delay_cells]
# Pin access as the route stage computes it before its global route. A
# fresh session has none, and the global router then led new nets to the
# SRAMs' off-grid pins across their Metal4 supply pins, where the detailed
# router left 654 shorts (replay of run r25).
pin_access
if { $::env(REROUTE) eq "changed" } {
  global_route -start_incremental
}
# The last round changes no clock net, since no round after it reads the
# reroute: in run r29 the third and last round split three clock nets,
# estimated hold at +0.100 ns at the fast corner and read -0.007 ns once
# routed, at bank 2's data inputs.
if { !$::env(LAST) } {
  eco_clock_split
  eco_clock_drivers
}
eco_port_buffers
repair_design -slew_margin 10 -cap_margin 10 -verbose
# The strong buffers go in ahead of the timing repairs. Added after the
# hold repair, one such buffer behind u_ring/bist_bm_q[34] (315 fF, 1.63 ns
# of slew) made its path to the SRAM write-mask pins 1.0 ns faster, and
# hold there read -0.353 ns at the slow corner (run r26, second round).
eco_buffer_drivers
eco_buffer_paths
# No pin swaps: a swapped net loses its extracted wire in the timer and is
# estimated afresh along a straight route, so the swap reads a gain that
# the reroute does not give (17 swaps in the round above).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -verbose
# Hold keeps 0.1 ns in hand: with 0.06 ns, the third round on run r26's
# layout estimated +0.060 ns at the fast corner and read -0.020 ns once
# routed and extracted.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -verbose
if { [eco_buffer_drivers] > 0 } {
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -verbose
}

# Only new and resized cells are legalized. Every other cell is locked
# where it stands, since a cell that moves takes its nets' wires with it:
# in run r26 the legalizer moved 1,157 cells in the first round (50 clock
# buffers and registers among them), 2,546 nets were routed again, and
# one of them, u_gcor/_06789_, came back from the incremental global route
# with 103 fF of wire in place of 12 fF, on the worst setup path.
set held [dict create]
foreach inst [$block getInsts] {
  set key [$inst getName]
  if { [dict exists $before $key] && [lindex [dict get $before $key] 1] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    dict set held $key 1
  }
}
utl::info FLW 976 "Cells locked for the legalizer: [dict size $held]"
detailed_placement
dict for {key _} $held {
  [$block findInst $key] setPlacementStatus PLACED
}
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
  if { ($changed || $::env(REROUTE) eq "all") && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr dirty
  }
}
utl::info FLW 971 "Nets routed again after the repair: $dirty"

# REROUTE = changed: the nets above are routed again, globally on top of
# the others' guides. REROUTE = all: every net is routed again, with the
# route stage's global-route settings.
if { $::env(REROUTE) eq "changed" } {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
} else {
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
}

# Detailed routing with the route stage's rounds, then its antenna rounds.
# The diodes' global reroute must allow congestion as the one above does:
# otherwise it marks the guides congested where the incremental route left
# overflow, and the detailed router refuses them (DRT-0352, run r26).
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$drt_args
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10 -allow_congestion
  detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

if { $::env(FILL) } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect
write_db $::env(ODB_OUT)
