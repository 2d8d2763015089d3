# Wire R and C per layer: the estimate settings against the extracted SPEF

foreach name {RESULTS_DIR PLATFORM_DIR SRAM_SLOW_LIB OUTPUT_DIR} {
  if {![info exists ::env($name)]} {
    puts "rc_compare error: $name is not set"
    exit 1
  }
}
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set output $::env(OUTPUT_DIR)
file mkdir $output

# The platform settings, then any block override on top of them
set rc_files [list $platform/setRC.tcl]
if {[info exists ::env(RC_FILE)]} {
  lappend rc_files $::env(RC_FILE)
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_SLOW_LIB)
read_db $results/6_final.odb
read_sdc $results/6_final.sdc

# Estimate settings as written, in ohm and fF per micron
foreach rc_file $rc_files {
  source $rc_file
  set settings [open $rc_file]
  while {[gets $settings line] >= 0} {
    if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set assumed_r($layer) [expr {$res * 1e3}]
      set assumed_c($layer) [expr {$cap * 1e3}]
    } elseif {[regexp {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> wire_kind res cap]} {
      set assumed_r($wire_kind) [expr {$res * 1e3}]
      set assumed_c($wire_kind) [expr {$cap * 1e3}]
    } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via res]} {
      set assumed_via($via) [expr {$res * 1e3}]
    }
  }
  close $settings
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cuts {Via1 Via2 Via3 Via4 TopVia1}
foreach cut $cuts lower [lrange $metals 0 end-1] {
  set cut_below($lower) $cut
  set via_count($cut) 0
  set via_sum($cut) 0.0
}

# Routed length per layer and via count per net
set names {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  lappend names $name
  set kind($name) [string tolower $type]
  foreach layer $metals { set length($name,$layer) 0.0 }
  foreach cut $cuts { set vias($name,$cut) 0 }
  $decoder begin $wire
  set previous {}
  # Decoder opcodes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias, 12 ends
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    switch $op {
      0 - 1 - 2 - 3 { set previous {} }
      4 - 5 {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {$previous ne {} && [lindex $previous 2] eq $layer} {
          set step [expr {(abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
          set length($name,$layer) [expr {$length($name,$layer) + $step}]
        }
        set previous [list $x $y $layer]
      }
      6 - 7 {
        set via [$decoder getTechVia]
        set cut $cut_below([[$via getBottomLayer] getName])
        incr vias($name,$cut)
        incr via_count($cut)
        set via_sum($cut) [expr {$via_sum($cut) + [$via getResistance]}]
        lassign $previous x y
        set previous [list $x $y [[$decoder getLayer] getName]]
      }
    }
  }
  set total 0.0
  foreach layer $metals { set total [expr {$total + $length($name,$layer)}] }
  set routed($name) $total
}
puts "rc_compare routed nets [llength $names]"

# Extraction takes each via's own LEF resistance, not the cut layer's
foreach cut $cuts {
  set lef_via($cut) [expr {$via_count($cut) ? $via_sum($cut) / $via_count($cut) : 0.0}]
}

# Nets of at least 20 um, each with the layer that holds 90% of it if any
set chosen {}
foreach name $names {
  if {$routed($name) < 20.0} continue
  lappend chosen $name
  set main($name) ""
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    if {$length($name,$layer) >= 0.9 * $routed($name)} { set main($name) $layer }
  }
}
puts "rc_compare chosen nets [llength $chosen]"

# Global-route length per net
grt::have_routes
set grt_file $output/grt_length.txt
set chosen_nets {}
foreach name $chosen { lappend chosen_nets [sta::find_net $name] }
report_wire_length -net $chosen_nets -global_route -verbose -file $grt_file
set stream [open $grt_file]
while {[gets $stream line] >= 0} {
  set fields [split [string trim $line] " "]
  if {[lindex $fields 0] ne "grt:"} continue
  set name [lindex $fields 1]
  set grt_length($name) [lindex $fields 2]
  set grt_vias($name) [lindex $fields 4]
  set grt_res($name) [expr {$grt_vias($name) * $assumed_via(Via1)}]
  foreach layer [lrange $metals 0 4] value [lrange $fields 5 9] {
    set grt_res($name) [expr {$grt_res($name) + $value * $assumed_r($layer)}]
  }
}
close $stream

# Placement and global-route parasitics, then extracted ones, in fF and ohm
set scene [sta::cmd_scene]
estimate_parasitics -placement
foreach name $chosen {
  set net [sta::find_net $name]
  set place_cap($name) [expr {[$net wire_capacitance $scene max] * 1e15}]
}
estimate_parasitics -global_routing
foreach name $chosen {
  set net [sta::find_net $name]
  set grt_cap($name) [expr {[$net wire_capacitance $scene max] * 1e15}]
}
read_spef $results/6_final.spef
foreach name $chosen {
  set net [sta::find_net $name]
  set ext_cap($name) [expr {[$net wire_capacitance $scene max] * 1e15}]
  set ext_res($name) [rsz::sum_parasitic_network_resist $net]
}

# Coupling share from the SPEF itself
foreach name $chosen { set wanted($name) 1 }
set stream [open $results/6_final.spef]
set section ""
set current ""
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  set first [lindex $fields 0]
  switch -exact -- $first {
    "*NAME_MAP" { set section map }
    "*D_NET" {
      set current [lindex $fields 1]
      if {[info exists map_name($current)]} { set current $map_name($current) }
      if {![info exists wanted($current)]} { set current "" } else { set coupling($current) 0.0 }
      set section net
    }
    "*CAP" { set section cap }
    "*RES" - "*CONN" - "*END" { set section net }
    default {
      if {$section eq "map" && [llength $fields] == 2} {
        set map_name($first) [lindex $fields 1]
      } elseif {$section eq "cap" && $current ne "" && [llength $fields] == 4} {
        set coupling($current) [expr {$coupling($current) + [lindex $fields 3] * 1e3}]
      }
    }
  }
}
close $stream

# Per-net table
set table [open $output/nets.txt w]
puts $table "net kind main routed_um grt_um grt_vias place_ff grt_ff ext_ff coupling_ff grt_ohm ext_ohm [join $metals { }] [join $cuts { }]"
foreach name $chosen {
  if {![info exists coupling($name)]} { set coupling($name) 0.0 }
  if {![info exists grt_length($name)]} {
    set grt_length($name) NA
    set grt_vias($name) NA
    set grt_res($name) 0.0
  }
  set row [list $name $kind($name) [expr {$main($name) eq "" ? "mixed" : $main($name)}] \
    [format %.2f $routed($name)] $grt_length($name) $grt_vias($name) \
    [format %.3f $place_cap($name)] [format %.3f $grt_cap($name)] [format %.3f $ext_cap($name)] \
    [format %.3f $coupling($name)] \
    [format %.1f $grt_res($name)] [format %.1f $ext_res($name)]]
  foreach layer $metals { lappend row [format %.2f $length($name,$layer)] }
  foreach cut $cuts { lappend row $vias($name,$cut) }
  puts $table [join $row " "]
}
close $table

# Per-layer summary, extracted R with the LEF via resistance taken out
set summary [open $output/layers.txt w]
puts $summary [format "%-7s %-7s %6s %9s %7s %7s %7s %7s %7s %7s %7s" \
  kind layer nets routed_um ext_c c/grt coupl% ext_r r+via set_r set_c]
foreach group {{signal Metal2} {signal Metal3} {signal Metal4} {signal Metal5} {clock all}} {
  lassign $group want layer
  set count 0
  set sum_length 0.0
  set sum_grt 0.0
  set sum_cap 0.0
  set sum_coupling 0.0
  set sum_res 0.0
  set sum_via_res 0.0
  foreach name $chosen {
    if {$kind($name) ne $want || $grt_length($name) eq "NA"} continue
    if {$layer ne "all" && $main($name) ne $layer} continue
    incr count
    set sum_length [expr {$sum_length + $routed($name)}]
    set sum_grt [expr {$sum_grt + $grt_length($name)}]
    set sum_cap [expr {$sum_cap + $ext_cap($name)}]
    set sum_coupling [expr {$sum_coupling + $coupling($name)}]
    set sum_res [expr {$sum_res + $ext_res($name)}]
    foreach cut $cuts {
      set sum_via_res [expr {$sum_via_res + $vias($name,$cut) * $lef_via($cut)}]
    }
  }
  if {$count == 0} {
    puts $summary "$want $layer no nets"
    continue
  }
  set wire_r($layer) [expr {($sum_res - $sum_via_res) / $sum_length}]
  set wire_c($layer) [expr {$sum_cap / $sum_length}]
  if {$layer eq "all"} {
    set layer_r [format %.3f $assumed_r(clock)]
    set layer_c [format %.4f $assumed_c(clock)]
  } else {
    set layer_r [format %.3f $assumed_r($layer)]
    set layer_c [format %.4f $assumed_c($layer)]
  }
  puts $summary [format "%-7s %-7s %6d %9.0f %7.4f %7.4f %7.1f %7.3f %7.3f %7s %7s" \
    $want $layer $count $sum_length $wire_c($layer) [expr {$sum_cap / $sum_grt}] \
    [expr {100.0 * $sum_coupling / $sum_cap}] $wire_r($layer) [expr {$sum_res / $sum_length}] \
    $layer_r $layer_c]
}
puts $summary ""
puts $summary "ohm/um and fF/um, C per routed um and per global-route um, coupling at factor 1"
foreach cut $cuts {
  if {![info exists assumed_via($cut)]} continue
  puts $summary [format "%-8s lef %6.2f ohm  estimate %6.2f ohm  routed vias %d" \
    $cut $lef_via($cut) $assumed_via($cut) $via_count($cut)]
}

# Ratio spread per net, estimate over extraction
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1) + 0.5)}]]
}

puts $summary ""
puts $summary [format "%-7s %-7s %6s  %-18s %-18s %-18s %-18s" kind layer nets \
  "grt/routed length" "grt/ext cap" "grt/ext res" "place/ext cap"]
puts $summary [format "%-7s %-7s %6s  %-18s %-18s %-18s %-18s" "" "" "" \
  p10/p50/p90 p10/p50/p90 p10/p50/p90 p10/p50/p90]
foreach group {{signal Metal2} {signal Metal3} {signal Metal4} {signal Metal5} {signal all} {clock all}} {
  lassign $group want layer
  set ratios [dict create length {} grt_cap {} grt_res {} place_cap {}]
  foreach name $chosen {
    if {$kind($name) ne $want || $grt_length($name) eq "NA"} continue
    if {$layer ne "all" && $main($name) ne $layer} continue
    if {$ext_cap($name) <= 0 || $ext_res($name) <= 0} continue
    dict lappend ratios length [expr {$grt_length($name) / $routed($name)}]
    dict lappend ratios grt_cap [expr {$grt_cap($name) / $ext_cap($name)}]
    dict lappend ratios grt_res [expr {$grt_res($name) / $ext_res($name)}]
    dict lappend ratios place_cap [expr {$place_cap($name) / $ext_cap($name)}]
  }
  set line [format "%-7s %-7s %6d " $want $layer [llength [dict get $ratios length]]]
  foreach key {length grt_cap grt_res place_cap} {
    set values [dict get $ratios $key]
    append line [format " %4.2f/%4.2f/%4.2f     " \
      [quantile $values 0.1] [quantile $values 0.5] [quantile $values 0.9]]
  }
  puts $summary $line
}

# Global-route length and cap by routed length
puts $summary ""
puts $summary [format "%-7s %-11s %6s %12s %12s" kind routed_um nets grt/routed grt/ext_cap]
foreach want {signal clock} {
  foreach {low high} {20 50 50 100 100 300 300 1000 1000 1e9} {
    set count 0
    set sum_length 0.0
    set sum_grt 0.0
    set sum_cap 0.0
    set sum_grt_cap 0.0
    foreach name $chosen {
      if {$kind($name) ne $want || $grt_length($name) eq "NA"} continue
      if {$routed($name) < $low || $routed($name) >= $high} continue
      incr count
      set sum_length [expr {$sum_length + $routed($name)}]
      set sum_grt [expr {$sum_grt + $grt_length($name)}]
      set sum_cap [expr {$sum_cap + $ext_cap($name)}]
      set sum_grt_cap [expr {$sum_grt_cap + $grt_cap($name)}]
    }
    if {$count == 0} continue
    puts $summary [format "%-7s %-11s %6d %12.3f %12.3f" $want "$low-$high" $count \
      [expr {$sum_grt / $sum_length}] [expr {$sum_grt_cap / $sum_cap}]]
  }
}

# Placement wire RC: extracted totals over the Steiner length
puts $summary ""
puts $summary [format "%-7s %6s %10s %8s %8s %8s %8s" kind nets steiner_um ext_c ext_r set_c set_r]
foreach want {signal clock} {
  set count 0
  set sum_steiner 0.0
  set sum_cap 0.0
  set sum_res 0.0
  foreach name $chosen {
    if {$kind($name) ne $want || $place_cap($name) <= 0} continue
    incr count
    set sum_steiner [expr {$sum_steiner + $place_cap($name) / $assumed_c($want)}]
    set sum_cap [expr {$sum_cap + $ext_cap($name)}]
    set sum_res [expr {$sum_res + $ext_res($name)}]
  }
  set steiner_c($want) [expr {$sum_cap / $sum_steiner}]
  set steiner_r($want) [expr {$sum_res / $sum_steiner}]
  puts $summary [format "%-7s %6d %10.0f %8.4f %8.3f %8.4f %8.3f" $want $count $sum_steiner \
    $steiner_c($want) $steiner_r($want) $assumed_c($want) $assumed_r($want)]
}

# Settings that match extraction, in the units of setRC.tcl. C is taken per
# routed micron, because the global route is longer than the detailed one only
# on short nets, and the long nets set the timing.
puts $summary ""
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  puts $summary [format "set_layer_rc -layer %s -resistance %.3E -capacitance %.3E" \
    $layer [expr {$wire_r($layer) * 1e-3}] [expr {$wire_c($layer) * 1e-3}]]
}
foreach cut {Via1 Via2 Via3 Via4} {
  puts $summary [format "set_layer_rc -via %s -resistance %.3E" $cut [expr {$lef_via($cut) * 1e-3}]]
}
foreach want {signal clock} {
  puts $summary [format "set_wire_rc -%s -resistance %.3E -capacitance %.3E" \
    $want [expr {$steiner_r($want) * 1e-3}] [expr {$steiner_c($want) * 1e-3}]]
}
close $summary
puts [exec cat $output/layers.txt]
