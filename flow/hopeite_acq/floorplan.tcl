# SRAM placement, halos and channel blockages
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
  [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $plan::sram_master } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if { [llength $banks] != 8 } {
  utl::error FLW 920 "Expected 8 SRAMs of $plan::sram_master, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set slots [plan::sram_slots $core $width $height]

foreach bank $banks slot $slots {
  lassign $bank name inst
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 921 [format "%s %s at (%.2f, %.2f)" $name $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc blockage {block dbu x1 y1 x2 y2} {
  if { $x2 <= $x1 || $y2 <= $y1 } {
    return
  }
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Placement halos: the full halo on the sides without pins, a narrow one
# on the pin side so that the capture registers sit close to the pins
set halo $plan::halo
set pin_halo $plan::pin_halo
foreach slot $slots {
  lassign $slot x y orient
  set top [expr {$y + $height}]
  set right [expr {$x + $width}]
  set below [expr {$orient eq "R0" ? $pin_halo : $halo}]
  set above [expr {$orient eq "R0" ? $halo : $pin_halo}]
  blockage $block $dbu [expr {$x - $halo}] [expr {$y - $below}] [expr {$right + $halo}] [expr {$top + $above}]
}

# The routing channel between the columns stays free of cells
set west_right [expr {[lindex $slots 0 0] + $width}]
set east_left [lindex $slots 1 0]
blockage $block $dbu $west_right [lindex $slots 0 1] $east_left [expr {[lindex $slots 6 1] + $height}]

# Capture registers: each one is fixed in the channel beside its bank's
# read data pin, in the first free place of the four rows nearest the
# pin. Left to the placer, the registers of row 4 drifted into the middle
# channel, and their read data crossed two SRAM rows, where no vertical
# layer is free.
lassign $core llx lly urx ury
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_step [expr {round($plan::row * $dbu)}]
set site_step [expr {round($plan::site * $dbu)}]
set core_x0 [$core_box xMin]
set occupied [dict create]

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc free_at {occupied y x1 x2} {
  if { ![dict exists $occupied $y] } {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span a b
    if { $x1 < $b && $x2 > $a } {
      return 0
    }
  }
  return 1
}

set fixed 0
foreach bank $banks {
  set inst [lindex $bank 1]
  set box [$inst getBBox]
  set facing_south [expr {[$inst getOrient] eq "R0"}]
  if { $facing_south } {
    set first [expr {[$box yMin] - round($pin_halo * $dbu) - $row_step}]
    set step [expr {-$row_step}]
  } else {
    set first [expr {[$box yMax] + round($pin_halo * $dbu)}]
    set step $row_step
  }
  set candidates {}
  foreach y $row_ys {
    if { ($facing_south && $y <= $first) || (!$facing_south && $y >= $first) } {
      lappend candidates $y
    }
  }
  if { $facing_south } {
    set candidates [lsort -integer -decreasing $candidates]
  }
  set candidates [lrange $candidates 0 3]

  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set capture ""
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if { [is_flop $cell] } {
        set capture $cell
      } elseif { ![[$cell getMaster] isBlock] } {
        foreach out [$cell getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            foreach next [[$out getNet] getITerms] {
              if { [is_flop [$next getInst]] } {
                set capture [$next getInst]
              }
            }
          }
        }
      }
    }
    if { $capture eq "" } {
      utl::error FLW 926 "No capture register on [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set width [[$capture getMaster] getWidth]
    set x [expr {$core_x0 + (($pin_x - $width / 2 - $core_x0) / $site_step) * $site_step}]
    set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set placed 0
    for {set shift 0} {!$placed && $shift < 200} {incr shift} {
      foreach y $candidates {
        set x1 [expr {$x + $shift * $site_step}]
        if { [free_at $occupied $y $x1 [expr {$x1 + $width}]] } {
          dict lappend occupied $y [list $x1 [expr {$x1 + $width}]]
          $capture setOrient [[dict get $rows_by_y $y] getOrient]
          $capture setLocation $x1 $y
          $capture setPlacementStatus FIRM
          set placed 1
          incr fixed
          break
        }
      }
    }
    if { !$placed } {
      utl::error FLW 927 "No place for [$capture getName]"
    }
  }
}
utl::info FLW 925 "Capture registers fixed beside their pins: $fixed"

# The ring and the guard correlator stay in the west strip, the channels
# and the band above row 4. Nets between the channels and the logic
# region then leave through the west end of the channels.
set west [lindex $slots 0 0]
set row2_top [expr {[lindex $slots 2 1] + $height}]
set row3 [lindex $slots 4 1]
set row4_top [expr {[lindex $slots 6 1] + $height}]
set region [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
proc region_box {region dbu x1 y1 x2 y2} {
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
region_box $region $dbu $llx $lly [expr {$west - $halo}] [expr {$row4_top + $plan::row4_band}]
region_box $region $dbu [expr {$west - $halo}] $lly $urx [expr {[lindex $slots 0 1] - $pin_halo}]
region_box $region $dbu [expr {$west - $halo}] [expr {$row2_top + $pin_halo}] $urx [expr {$row3 - $pin_halo}]
region_box $region $dbu [expr {$west - $halo}] [expr {$row4_top + $pin_halo}] $urx [expr {$row4_top + $plan::row4_band}]
set group [odb::dbGroup_create $region strip_cells]
set members 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" } {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if { $unit in $plan::strip_units } {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 922 "Cells held in the west strip and channels: $members"
