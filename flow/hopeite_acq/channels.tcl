# Channel buffers for the shared SRAM inputs
#
# No vertical layer is free over an SRAM row, so a net whose SRAM pins
# face two channels has to run round the rows. The address, write data
# and BIST buses therefore get one buffer per channel at its west mouth,
# and only the short trunk between the mouths runs north-south, in the
# strip. The buffers are fixed, but not dont_touch, because the
# resizer must still be able to buffer the nets behind them.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set llx [expr {[$core_box xMin] / double($dbu)}]
set lly [expr {[$core_box yMin] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $plan::sram_master } {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
set height [expr {[[[lindex $banks 0 1] getMaster] getHeight] / double($dbu)}]
proc bank_y {banks index dbu} {
  return [expr {[[[lindex $banks $index 1] getBBox] yMin] / double($dbu)}]
}

# Mouths: west of the SRAM block, in the middle of each channel
set buffer_master sg13g2_buf_4
set mouth_x [expr {[[[lindex $banks 0 1] getBBox] xMin] / double($dbu) - $plan::halo - 30.0}]
set mouth_y [list \
  [expr {($lly + [bank_y $banks 0 $dbu]) / 2.0}] \
  [expr {([bank_y $banks 2 $dbu] + $height + [bank_y $banks 4 $dbu]) / 2.0}] \
  [expr {[bank_y $banks 6 $dbu] + $height + $plan::row4_band / 2.0}]]

# Channel of each bank, from its row
set bank_channel [dict create]
set index 0
foreach bank $banks {
  dict set bank_channel [lindex $bank 0] [lindex {0 1 1 2} [expr {$index / 2}]]
  incr index
}

# Nets into SRAM inputs, grouped by the channel of each load
set nets [dict create]
set net_groups [dict create]
foreach bank $banks {
  set name [lindex $bank 0]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if { [string match *CLK [get_property $pin lib_pin_name]] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL" } {
      continue
    }
    set net_name [get_full_name $net]
    set channel [dict get $bank_channel $name]
    dict set nets $net_name $net
    if { [dict exists $net_groups $net_name $channel] } {
      dict set net_groups $net_name $channel [concat [dict get $net_groups $net_name $channel] [list $pin]]
    } else {
      dict set net_groups $net_name $channel [list $pin]
    }
  }
}

set inserted [dict create 0 0 1 0 2 0]
dict for {net_name groups} $net_groups {
  set sta_net [dict get $nets $net_name]
  if { [dict size $groups] < 2 } {
    continue
  }
  dict for {channel pins} $groups {
    set count [dict get $inserted $channel]
    set x [plan::snap_down [expr {$mouth_x - 10.0 * ($count / 16)}] $llx $plan::site]
    set y [plan::snap_down [expr {[lindex $mouth_y $channel] + $plan::row * (($count % 16) - 8)}] $lly $plan::row]
    set suffix "ch${channel}_$count"
    set buffer [insert_buffer -buffer_cell $buffer_master -net $sta_net -load_pins $pins \
      -location [list $x $y] -buffer_name channel_buf_$suffix -net_name channel_net_$suffix]
    set inst [sta::sta_to_db_inst $buffer]
    set dbu_y [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
      if { [[$row getBBox] yMin] == $dbu_y } {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation [expr {round($x * $dbu)}] $dbu_y
    $inst setPlacementStatus FIRM
    dict incr inserted $channel
  }
}
utl::info FLW 924 "Channel buffers: south [dict get $inserted 0], middle [dict get $inserted 1], north [dict get $inserted 2]"

# Capture registers: each one is fixed in the channel beside its bank's
# read data pin, in the first free place of the four rows nearest the
# pin. This runs after the macro placer, which refuses fixed cells near
# the macros. Left to the placer, the registers of row 4 drifted into the middle
# channel, and their read data crossed two SRAM rows, where no vertical
# layer is free.
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set ::channel_rows_by_y $rows_by_y
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_step [expr {round($plan::row * $dbu)}]
set site_step [expr {round($plan::site * $dbu)}]
set ::channel_site_step $site_step
set core_x0 [$core_box xMin]
set ::channel_occupied [dict create]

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

proc fix_near {cell x candidates} {
  set width [[$cell getMaster] getWidth]
  for {set shift 0} {$shift < 400} {incr shift} {
    foreach y $candidates {
      set x1 [expr {$x + $shift * $::channel_site_step}]
      if { [free_at $::channel_occupied $y $x1 [expr {$x1 + $width}]] } {
        dict lappend ::channel_occupied $y [list $x1 [expr {$x1 + $width}]]
        $cell setOrient [[dict get $::channel_rows_by_y $y] getOrient]
        $cell setLocation $x1 $y
        $cell setPlacementStatus FIRM
        if { [$cell getGroup] ne "NULL" } {
          [$cell getGroup] removeInst $cell
        }
        return
      }
    }
  }
  utl::error FLW 927 "No place for [$cell getName]"
}

# The select gates behind the capture registers are fixed beside the
# register that reaches them first, but only those that registers of one
# channel alone reach. The kept buses are no clean boundary, because
# synthesis folds their inversions into the final select, which is left
# to the placer in the strip.
proc forward_cells {capture} {
  set cells {}
  set frontier [list $capture]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" } {
          continue
        }
        foreach load [$net getITerms] {
          set other [$load getInst]
          if { [is_flop $other] || [[$other getMaster] isBlock] || $other in $cells } {
            continue
          }
          lappend cells $other
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  return $cells
}

set fixed 0
set cone_cells 0
set bank_captures [dict create]
foreach bank $banks {
  set inst [lindex $bank 1]
  set box [$inst getBBox]
  set facing_south [expr {[$inst getOrient] eq "R0"}]
  if { $facing_south } {
    set first [expr {[$box yMin] - round($plan::pin_halo * $dbu) - $row_step}]
  } else {
    set first [expr {[$box yMax] + round($plan::pin_halo * $dbu)}]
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

  set captures {}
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
    fix_near $capture $x [lrange $candidates 0 3]
    lappend captures $capture
    incr fixed
  }

  dict set bank_captures [lindex $bank 0] [list $captures $candidates]
}

set reach [dict create]
foreach bank $banks {
  set channel [dict get $bank_channel [lindex $bank 0]]
  foreach capture [lindex [dict get $bank_captures [lindex $bank 0]] 0] {
    foreach cell [forward_cells $capture] {
      set name [$cell getName]
      if { ![dict exists $reach $name] || $channel ni [dict get $reach $name] } {
        dict lappend reach $name $channel
      }
    }
  }
}

foreach bank $banks {
  lassign [dict get $bank_captures [lindex $bank 0]] captures candidates
  foreach capture $captures {
    set x [lindex [$capture getLocation] 0]
    foreach cell [forward_cells $capture] {
      if { [$cell getPlacementStatus] eq "FIRM" || [llength [dict get $reach [$cell getName]]] > 1 } {
        continue
      }
      fix_near $cell $x [lrange $candidates 0 7]
      incr cone_cells
      # The one-hot select register that gates this bank
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { [$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
          set driver [[$net getFirstOutput] getInst]
          set chain {}
          while { [regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName]] && [llength $chain] < 3 } {
            lappend chain $driver
            set input [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
            if { $input eq "NULL" || [$input getFirstOutput] eq "NULL" } {
              break
            }
            set driver [[$input getFirstOutput] getInst]
          }
          if { [string match *sel_hot* [$driver getName]] } {
            foreach cell [concat $chain [list $driver]] {
              if { [$cell getPlacementStatus] ne "FIRM" } {
                fix_near $cell $x [lrange $candidates 0 7]
                incr cone_cells
              }
            }
          }
        }
      }
    }
  }
}
utl::info FLW 925 "Capture registers fixed beside their pins: $fixed, with $cone_cells select cells"
