# Nets that the SRAM rows cut off
#
# No vertical layer crosses an SRAM row, so a net whose pins lie on both
# sides of a row must run round it, through the west strip or the gap
# between the columns. The global router only looks for such a detour
# inside a margin round the net's box, so a net whose box holds neither
# the strip nor the gap stays in overflow however long it iterates. These
# procs find such nets and give them a way out: a cell that joins zones
# is moved to the strip, and a net that still joins zones gets a buffer
# at the west mouth of each zone its driver is not in.
source [file join [file dirname [info script]] plan.tcl]

namespace eval zones {
  variable strip_x
  variable gap
  variable bands
  variable mouths
}

proc zones::setup {} {
  variable strip_x
  variable gap
  variable bands
  variable mouths
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set xs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $plan::sram_master } {
      continue
    }
    set box [$inst getBBox]
    lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  set xs [lsort -real -unique $xs]
  set strip_x [expr {[lindex $xs 0] - $plan::halo}]
  set gap [list [lindex $xs 1] [lindex $xs 2]]

  # Rows closer than a channel form one stack
  set stacks {}
  foreach row [lsort -real -index 0 -unique $rows] {
    lassign $row y1 y2
    if { [llength $stacks] > 0 && $y1 - [lindex $stacks end 1] < 20.0 } {
      lset stacks end 1 [expr {max([lindex $stacks end 1], $y2)}]
    } else {
      lappend stacks [list $y1 $y2]
    }
  }

  # Bands below and between the stacks are closed zones; above the last
  # stack the core is open to the strip
  set bands {}
  set mouths {}
  set lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set below $lly
  set index 0
  foreach stack $stacks {
    lassign $stack y1 y2
    lappend bands [list $below $y1]
    lappend mouths [expr {($below + $y1) / 2.0}]
    set below $y2
    incr index
  }
}

# Zone of a point: 0, 1, ... for the closed bands, open for the rest
proc zones::of {x y} {
  variable strip_x
  variable bands
  if { $x < $strip_x } {
    return open
  }
  set index 0
  foreach band $bands {
    if { $y >= [lindex $band 0] && $y < [lindex $band 1] } {
      return $index
    }
    incr index
  }
  return open
}

proc zones::term_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A net is cut off when its pins lie in more than one zone and its box
# holds neither the strip nor the gap between the columns
proc zones::cut_off {net} {
  variable strip_x
  variable gap
  if { [$net getSigType] in {POWER GROUND} } {
    return 0
  }
  set seen {}
  set xmin 1e9
  set xmax -1e9
  foreach iterm [$net getITerms] {
    lassign [term_xy $iterm] x y
    set zone [of $x $y]
    if { $zone ni $seen } {
      lappend seen $zone
    }
    set xmin [expr {min($xmin, $x)}]
    set xmax [expr {max($xmax, $x)}]
  }
  foreach bterm [$net getBTerms] {
    return 0
  }
  if { [llength $seen] < 2 } {
    return 0
  }
  if { $xmin < $strip_x || ($xmin < [lindex $gap 0] && $xmax > [lindex $gap 1]) } {
    return 0
  }
  return 1
}

proc zones::cut_off_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [cut_off $net] } {
      lappend nets $net
    }
  }
  return $nets
}

# Movable cells in a closed zone that sit on a cut-off net go to the
# strip, level with the zone's mouth
proc zones::move_to_strip {} {
  variable strip_x
  variable mouths
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [cut_off_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [term_xy $iterm] x y
      set zone [of $x $y]
      if { $zone eq "open" } {
        continue
      }
      set target_y [lindex $mouths $zone]
      $inst setLocation [expr {round(($strip_x - 20.0) * $dbu)}] [expr {round($target_y * $dbu)}]
      incr moved
    }
  }
  return $moved
}

# A driver in a closed zone reaches every load outside it through a
# buffer at the zone's west mouth. A driver elsewhere reaches the loads
# of each closed zone through a buffer at that zone's mouth.
proc zones::buffer_at_mouths {master_name prefix} {
  variable strip_x
  variable mouths
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach net [cut_off_nets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [term_xy $driver] x y
    set driver_zone [of $x $y]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      lassign [term_xy $iterm] x y
      set zone [of $x $y]
      if { $zone eq $driver_zone } {
        continue
      }
      if { $driver_zone ne "open" } {
        dict lappend groups $driver_zone $iterm
      } elseif { $zone ne "open" } {
        dict lappend groups $zone $iterm
      }
    }
    dict for {zone loads} $groups {
      set name "${prefix}_${zone}_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType [$net getSigType]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
      }
      foreach iterm [$buffer getITerms] {
        if { [$iterm getIoType] eq "INPUT" } {
          $iterm connect $net
        } elseif { [$iterm getIoType] eq "OUTPUT" } {
          $iterm connect $out
        }
      }
      $buffer setLocation [expr {round(($strip_x - 15.0) * $dbu)}] [expr {round([lindex $mouths $zone] * $dbu)}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

# Legalize with the closed zones shut: the cells already in them are held
# in place and the zones are blocked while the legalizer runs, so that a
# cell sent to the strip is not put back into a channel where the strip
# is full
proc zones::legalize {} {
  variable strip_x
  variable bands
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xmax [[$block getCoreArea] xMax]
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set box [$inst getBBox]
    set zone [of [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    if { $zone ne "open" } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set shut {}
  foreach band $bands {
    lappend shut [odb::dbBlockage_create $block [expr {round($strip_x * $dbu)}] [expr {round([lindex $band 0] * $dbu)}] \
      $xmax [expr {round([lindex $band 1] * $dbu)}]]
  }
  detailed_placement
  foreach blockage $shut {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [llength $held]
}

zones::setup
