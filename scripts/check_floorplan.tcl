# Floorplan and scan targets on a placed database and the flow settings.
# Exits 1 on any miss and on anything it cannot read. An item listed in
# signoff/pending as check_floorplan.ITEM is reported as open instead.
#   ODB=placed.odb openroad -exit scripts/check_floorplan.tcl
#   optional: SETTINGS (flow files to read), PENDING (pending list)

# Targets
set utilization_pct 52.0
set utilization_tolerance 5.0
# Channels as the specification sets them (Floorplan)
set south_channel {90 110}
set middle_channel {110 130}
set west_strip_min 450.0
set keep_out 5.0
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
# Row from the south: orientation, and the edge of the die that its pins face
set sram_rows {{R0 south} {MX north} {R0 south} {MX north}}
set pin_edges {
  sat_* west ter_* west
  ho_* east trk_* east
  apb_* north acq_clk north acq_rst_n north pclk north presetn north
  bist_* south scan_* south
}
set scan_chains 9
set top_signal_layer Metal5
set grid_layers {Metal1 Metal5 TopMetal1}

set failures {}
set open_items {}
set pending {}

proc result {item ok text} {
  if { $ok } {
    puts "PASS $item: $text"
  } elseif { [dict exists $::pending $item] } {
    puts "OPEN $item: $text (pending: [dict get $::pending $item])"
    lappend ::open_items $item
  } else {
    puts "FAIL $item: $text"
    lappend ::failures $item
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc finish {} {
  foreach item [dict keys $::pending] {
    if { $item ni $::open_items } {
      puts "FAIL pending: check_floorplan.$item is listed as open but did not fail"
      lappend ::failures pending
    }
  }
  if { [llength $::failures] } {
    puts "check_floorplan: [llength $::failures] failed ([join [lsort -unique $::failures] {, }])"
    exit 1
  }
  puts "check_floorplan: passed, [llength $::open_items] open"
  exit 0
}

# Inputs
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if { [file exists $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^check_floorplan\.(\S+)\s+(.*)$} $line -> item reason] } {
      dict set pending $item $reason
    }
  }
  close $handle
}
if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
  puts "FAIL input: no readable database (ODB)"
  exit 1
}
if { [catch { read_db $::env(ODB) } message] } {
  puts "FAIL input: $::env(ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "FAIL input: $::env(ODB) has no block"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    if { [$master getName] eq $sram_master } {
      lappend srams $inst
    }
  } elseif { [$master getType] eq "CORE" } {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $utilization_pct) <= $utilization_tolerance}] \
  [format "%.1f%% (target %.0f%% +/- %.0f)" $utilization $utilization_pct $utilization_tolerance]
set width [um [$core dx]]
set height [um [$core dy]]
result aspect [expr {abs($width / $height - 1.6) <= 0.1}] [format "%.0f x %.0f um, %.2f:1" $width $height [expr {$width / $height}]]

# SRAM rows, orientation and channels
result sram_count [expr {[llength $srams] == 8}] "[llength $srams] of $sram_master"
if { [llength $srams] != 8 } {
  finish
}
set by_row {}
foreach inst $srams {
  dict lappend by_row [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer [dict keys $by_row]]
result sram_rows [expr {[llength $row_keys] == 4}] "[llength $row_keys] rows"
if { [llength $row_keys] == 4 } {
  set index 0
  foreach y $row_keys entry $sram_rows {
    lassign $entry orient faces
    incr index
    foreach inst [dict get $by_row $y] {
      # The signal pins lie on the master's y = 0 edge
      set actual [$inst getOrient]
      set facing [expr {$actual in {R0 MY} ? "south" : ($actual in {MX R180} ? "north" : "sideways")}]
      result orientation [expr {$actual eq $orient}] "row $index [$inst getName] is $actual, pins face $facing (want $orient, $faces)"
    }
  }
  set row1 [[lindex [dict get $by_row [lindex $row_keys 0]] 0] getBBox]
  set row2 [[lindex [dict get $by_row [lindex $row_keys 1]] 0] getBBox]
  set row3 [[lindex [dict get $by_row [lindex $row_keys 2]] 0] getBBox]
  set south [um [expr {[$row1 yMin] - [$core yMin]}]]
  set middle [um [expr {[$row3 yMin] - [$row2 yMax]}]]
  result south_channel [expr {$south >= [lindex $south_channel 0] && $south <= [lindex $south_channel 1]}] \
    [format "%.1f um (%s)" $south [join $south_channel " to "]]
  result middle_channel [expr {$middle >= [lindex $middle_channel 0] && $middle <= [lindex $middle_channel 1]}] \
    [format "%.1f um (%s)" $middle [join $middle_channel " to "]]
}
set sram_west [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set sram_east [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
set sram_north [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]]
set strip [um [expr {$sram_west - [$core xMin]}]]
result west_strip [expr {$strip >= $west_strip_min}] [format "%.0f um west of the SRAMs (at least %.0f)" $strip $west_strip_min]
result south_east [expr {[um [expr {[$core xMax] - $sram_east}]] < 20}] "SRAM block against the east edge"

# Keep-out: no standard cell within keep_out of an SRAM. Buffers that the
# resizer adds after global placement sit anywhere until legalization, so
# an unlegalized database is legalized here first, in memory only.
sta::redirect_string_begin
set illegal [catch { check_placement } violations]
sta::redirect_string_end
if { $illegal || $violations > 0 } {
  detailed_placement
  puts "NOTE placement legalized in memory for the keep-out check"
}
set margin [expr {round($keep_out * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach inst $cells {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set fence [$sram getBBox]
    if { [$box xMin] < [$fence xMax] + $margin && [$box xMax] > [$fence xMin] - $margin &&
         [$box yMin] < [$fence yMax] + $margin && [$box yMax] > [$fence yMin] - $margin } {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $keep_out um of an SRAM [lrange $intruders 0 4]"
set halos 0
foreach sram $srams {
  set fence [$sram getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] <= [$fence xMin] && [$box xMax] >= [$fence xMax] && [$box yMin] <= [$fence yMin] && [$box yMax] >= [$fence yMax] } {
      incr halos
      break
    }
  }
}
result halos [expr {$halos == 8}] "$halos of 8 SRAMs inside a placement blockage"

# Pins by edge
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern edge} $pin_edges {
    if { [string match $pattern $name] } {
      set want $edge
      break
    }
  }
  set bpins [$bterm getBPins]
  if { ![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE" } {
    incr unplaced
    continue
  }
  set box [$bterm getBBox]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
    [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if { $edge ne $want } {
    lappend misplaced "$name on $edge (want $want)"
  } elseif { $want eq "south" && [$box xMax] > $sram_west } {
    lappend misplaced "$name south but east of the west strip"
  } elseif { $want in {west east} && [$box yMin] < $sram_north } {
    lappend misplaced "$name beside the SRAM block"
  }
}
result pins_placed [expr {$unplaced == 0}] "$unplaced pins unplaced"
result pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
set clock [$block findBTerm acq_clk]
if { $clock ne "NULL" } {
  set share [expr {([[$clock getBBox] xMin] - [$die xMin]) / double([$die dx])}]
  result clock_pin [expr {$share >= 0.25 && $share <= 0.55}] [format "acq_clk at %.0f%% of the width (centre-west)" [expr {100 * $share}]]
}

# Layers: pins, signal wires and the grid in the database
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high [$bterm getName]
      }
    }
  }
}
set wire_layers {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] ne "END_DECODE" } {
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
      lappend high [$net getName]
      break
    }
  }
}
result signal_layers [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above $top_signal_layer [lrange $high 0 4]"
set used {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
set used [lsort [dict keys $used]]
set foreign {}
foreach layer $used {
  if { $layer ni $grid_layers } {
    lappend foreign $layer
  }
}
result grid_layers [expr {[llength $foreign] == 0 && "TopMetal1" in $used}] \
  "grid on $used (allowed: $grid_layers, supply pins on TopMetal1)"

# Layers: the flow's settings
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : [glob -nocomplain flow/hopeite_acq/*.mk flow/hopeite_acq/layers.tcl flow/hopeite_acq/route.tcl]}]
if { ![llength $settings] } {
  result settings 0 "no flow settings found"
}
set bad_settings {}
foreach file $settings {
  if { [catch { open $file } handle] } {
    result settings 0 "cannot read $file"
    continue
  }
  foreach line [split [read $handle] "\n"] {
    set layers {}
    if { [regexp {^\s*export\s+(MAX_ROUTING_LAYER|IO_PLACER_[HV])\s*[?:]?=\s*(\S+)} $line -> key layer] } {
      lappend layers $layer
    }
    if { [regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low layer] } {
      lappend layers $layer
    }
    if { [regexp {set_routing_layers.*-clock\s+(\S+)-(\S+)} $line -> low layer] } {
      lappend layers $layer
    }
    foreach layer $layers {
      set found [$tech findLayer $layer]
      if { $found eq "NULL" || [$found getRoutingLevel] > $top_level } {
        lappend bad_settings "[file tail $file]: [string trim $line]"
      }
    }
  }
  close $handle
}
result layer_settings [expr {[llength $bad_settings] == 0}] \
  "[llength $bad_settings] settings put signals above $top_signal_layer [lrange $bad_settings 0 2]"

# Scan: every flop a scan flop, then chains by scan_in port
set plain {}
set scan_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    incr scan_flops
  } elseif { [regexp {^sg13g2_(df|dl)} $name] } {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] without scan [lrange $plain 0 4]"
# Chains: traced from scan_in[i] through SCD ... Q, across buffers and
# delay cells that the resizer adds, to scan_out[i]
proc follow {net} {
  # Scan inputs and output ports reached from a net: {SCD-iterm ...} and
  # {port ...}, through buffers and delay cells; inverters count in parity
  set scd {}
  set ports {}
  set parity 0
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend ports [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set mterm [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $mterm eq "SCD" } {
        lappend scd [list $iterm $inverted]
      } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend queue [list [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
          }
        }
      }
    }
  }
  return [list $scd $ports]
}

proc source_port {net} {
  # The input port behind a net, through buffers, inverters and clock gates
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next ""
    if { [string match sg13g2_*lgcp* $master] } {
      set next [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} $master] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set next [$iterm getNet]
        }
      }
    }
    if { $next eq "" || $next eq "NULL" } {
      return "$master [$inst getName]"
    }
    set net $next
  }
  return "too deep"
}

set chain_domains {acq_clk {0 1 2 3 4 5 6 7} pclk {8}}
set chain_faults {}
set chain_lengths {}
set chain_clock_faults {}
set chain_end_faults {}
set scan_enable_faults 0
set in_chain {}
set all_scan {}
foreach inst $cells {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    dict set all_scan [$inst getName] 1
  }
}
set complete 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set want [expr {$chain < 8 ? "acq_clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    lappend chain_faults "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set clocks {}
  while { 1 } {
    lassign [follow $net] scd ports
    set targets [expr {[llength $scd] + [llength $ports]}]
    if { $targets == 0 } {
      lappend chain_faults "chain $chain broken after [expr {$last eq {} ? "scan_in\[$chain\]" : $last}] ($length flops)"
      break
    }
    if { $targets > 1 } {
      set names [concat [lmap item $scd {[[lindex $item 0] getInst] getName}] [lmap item $ports {lindex $item 0}]]
      lappend chain_faults "chain $chain forks after [expr {$last eq {} ? "scan_in\[$chain\]" : $last}] to [lrange $names 0 2]"
      break
    }
    if { [llength $ports] } {
      lassign [lindex $ports 0] name inverted
      if { $name ne "scan_out\[$chain\]" } {
        lappend chain_faults "chain $chain ends on $name"
      } elseif { $inverted } {
        lappend chain_faults "chain $chain reaches $name inverted"
      } else {
        incr complete
      }
      break
    }
    lassign [lindex $scd 0] iterm inverted
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [dict exists $in_chain $name] } {
      lappend chain_faults "chain $chain reaches $name again (chain [dict get $in_chain $name])"
      break
    }
    if { $inverted } {
      lappend chain_faults "chain $chain reaches $name inverted"
    }
    dict set in_chain $name $chain
    incr length
    set last $name
    # One clock a chain, and the chain's own
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "none" : [source_port $clock_net]}]
    dict incr clocks $root
    # Shift enable from scan_en
    set enable [[$inst findITerm SCE] getNet]
    if { $enable eq "NULL" || [source_port $enable] ne "scan_en" } {
      incr scan_enable_faults
    }
    set q [[$inst findITerm Q] getNet]
    if { $q eq "NULL" } {
      lappend chain_faults "chain $chain: $name has no Q net"
      break
    }
    set net $q
  }
  dict set chain_lengths $chain $length
  if { [dict size $clocks] != 1 || ![dict exists $clocks $want] } {
    lappend chain_clock_faults "chain $chain on [dict keys $clocks] (want $want)"
  }
  if { [string match *stage1* $last] } {
    lappend chain_end_faults "chain $chain ends on synchronizer first stage $last"
  }
}
result chains [expr {[llength $chain_faults] == 0}] \
  "$complete of $scan_chains chains traced scan_in to scan_out, lengths [dict values $chain_lengths] [lrange $chain_faults 0 2]"
result chain_clocks [expr {[llength $chain_clock_faults] == 0}] \
  "chains 0-7 on acq_clk, 8 on pclk: [llength $chain_clock_faults] wrong [lrange $chain_clock_faults 0 2]"
set missing [expr {[dict size $all_scan] - [dict size $in_chain]}]
result chain_cover [expr {$missing == 0 && [dict size $in_chain] > 0}] \
  "[dict size $in_chain] of [dict size $all_scan] scan flops on a chain"
set spreads {}
set balanced 1
dict for {domain ids} $chain_domains {
  set lengths [lmap id $ids {expr {[dict exists $chain_lengths $id] ? [dict get $chain_lengths $id] : 0}}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  lappend spreads "$domain [tcl::mathfunc::min {*}$lengths]-[tcl::mathfunc::max {*}$lengths]"
  if { $spread > 1 } {
    set balanced 0
  }
}
result chain_balance $balanced "lengths within a domain differ by at most 1: [join $spreads {, }]"
result chain_ends [expr {[llength $chain_end_faults] == 0}] "[llength $chain_end_faults] chains end on a synchronizer's first stage [lrange $chain_end_faults 0 2]"
result scan_enable [expr {$scan_enable_faults == 0}] "$scan_enable_faults chained flops with SCE not from scan_en"

finish
