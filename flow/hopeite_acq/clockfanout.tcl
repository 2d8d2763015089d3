# Clock nets over the library's fanout limit of 8 get one buffer for each
# group of up to 8 loads, the groups taken by position. The tree builder
# left two such nets in run r14: where a gated group's sinks lie within a
# few wire units, the levels of its H-tree have no length and collapse,
# and the root buffer drove 16 leaf buffers (clkbuf_0_u_ring/_0868_ and
# _0869_). The new buffer is the tree's largest, so the branch gains one
# stage; the timing repair that follows sees the tree with it.
namespace eval clockfanout {
  variable limit 8
  variable master sg13g2_buf_8
}

proc clockfanout::run {} {
  variable limit
  variable master
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $master]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] in {INPUT INOUT} && [$mterm getSigType] ni {POWER GROUND} } {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y $iterm]
      }
    }
    if { [llength $loads] <= $limit } {
      continue
    }
    incr split
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {($limit + [llength $loads] - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set chunk [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if { [llength $chunk] == 0 } {
        continue
      }
      set name [string map {\\ "" / _} [$net getName]]_fan$group
      set inst [odb::dbInst_create $block $buffer clkfan_$name]
      set out [odb::dbNet_create $block clkfan_net_$name]
      $out setSigType CLOCK
      set sx 0
      set sy 0
      foreach item $chunk {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $out
        incr sx $x
        incr sy $y
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      $inst setLocation [expr {$sx / [llength $chunk]}] [expr {$sy / [llength $chunk]}]
      $inst setPlacementStatus PLACED
      incr added
    }
    utl::info FLW 950 "Clock net [$net getName]: [llength $loads] loads over $groups new buffers"
  }
  utl::info FLW 951 "Clock nets over a fanout of $limit: $split, buffers added: $added"
  global_connect
}

# One buffer for each group of up to 8 sinks within a 60 um box, placed
# at the group's centre
proc clockfanout::buffer_sinks {net far label} {
  variable limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $clockfanout::master]
  set box [expr {60 * $dbu}]
  set far [lsort -integer -index 0 $far]
  set groups {}
  foreach item $far {
    lassign $item x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [lindex $group 0] gx gy
      if { [llength $group] < $limit && abs($x - $gx) <= $box && abs($y - $gy) <= $box } {
        lset groups $index [concat $group [list $item]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $item]
    }
  }
  set count 0
  foreach group $groups {
    set name [string map {\\ "" / _} [$net getName]]_${label}$count
    set inst [odb::dbInst_create $block $buffer clk${label}_$name]
    set out [odb::dbNet_create $block clk${label}_net_$name]
    $out setSigType CLOCK
    set sx 0
    set sy 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $out
      incr sx $x
      incr sy $y
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr count
  }
  return $count
}

# Registers, clock gates and SRAMs that the tree builder hung directly on
# a long branch net, away from its driver, saw up to 362 ps of clock slew
# at typical (run r17: u_ring/count[11] on a level-3 net 1,100 um wide).
# Each such sink gets a buffer beside it, shared by up to 8 sinks within
# a 60 um box. The sink then sits one stage later, which also brings it
# nearer its siblings behind the leaf buffers.
proc clockfanout::far_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {150 * $dbu}]
  set nets 0
  set added 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] ni {INPUT INOUT} || [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if { abs($x - $dx) + abs($y - $dy) > $reach } {
        lappend far [list $x $y $iterm]
      }
    }
    if { [llength $far] > 0 } {
      incr nets
      incr added [clockfanout::buffer_sinks $net $far far]
    }
  }
  utl::info FLW 952 "Clock sinks far from their driver: $nets nets, buffers added: $added"
  global_connect
}

# Sinks that still see a slow clock edge once the tree is timed. The
# tree builder also hangs registers on trunk nets near their driver
# (u_ring/sel_hot[2] on a level-3 net of the ring read 255 ps at the slow
# corner here, and 310 ps at typical once routed in run r21). Every
# register or SRAM clock pin over 120 ps at the slow corner on the
# placement estimate gets a buffer beside it, as above. Needs a timed
# design with parasitics.
proc clockfanout::slow_sinks {} {
  set candidates [dict create]
  foreach pin [get_pins -hierarchical *] {
    if { ![get_property $pin is_clock] || [get_property $pin direction] ne "input" } {
      continue
    }
    if { [regexp {^sg13g2_(buf|inv|slgcp|dly)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if { $slew eq "" || $slew <= 0.120 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    dict lappend candidates [[$iterm getNet] getName] [list $x $y $iterm]
  }
  set block [ord::get_db_block]
  set added 0
  dict for {name sinks} $candidates {
    incr added [clockfanout::buffer_sinks [$block findNet $name] $sinks slow]
  }
  utl::info FLW 953 "Clock sinks over 120 ps at the slow corner: [dict size $candidates] nets, buffers added: $added"
  global_connect
}

clockfanout::run
clockfanout::far_sinks
