# Floorplan geometry shared by the macro, pin and check scripts (microns).
# The SRAMs stand in the south-east as 2 columns by 4 rows. Their signal
# pins are all on the edge at the master's y = 0, so R0 faces the pins
# south and MX faces them north.
namespace eval plan {
  variable sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
  # Wider than the plan's 70 and 80 um: the channels carry the shared
  # buses of every bank that faces them, and at 70 and 80 um a global
  # route overflowed by 9,873 where these widths left 541
  variable south_channel 100.0
  variable middle_channel 120.0
  variable back_to_back 7.56
  # Between the columns: a vertical routing channel joining the south,
  # middle and north channels, since no vertical layer crosses an SRAM
  variable column_gap 100.0
  variable pin_halo 5.0
  variable halo 10.0
  # Units that live in the west strip and the SRAM channels
  variable strip_units {u_ring u_gcor}
  # Height of the band above row 4 where its capture registers sit
  variable row4_band 60.0
  variable site 0.48
  variable row 3.78
  # Row from the south: orientation and the side its pins face
  variable rows {
    {R0 south}
    {MX north}
    {R0 south}
    {MX north}
  }

  proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
  }

  proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
  }

  # Lower-left corner and orientation of each SRAM slot, row by row from
  # the south, west column first. core is {llx lly urx ury}.
  proc sram_slots {core width height} {
    variable south_channel
    variable middle_channel
    variable back_to_back
    variable column_gap
    variable site
    variable row
    variable rows
    lassign $core llx lly urx ury
    set east [snap_down [expr {$urx - $width}] $llx $site]
    set west [snap_down [expr {$east - $column_gap - $width}] $llx $site]
    set y [snap_up [expr {$lly + $south_channel}] $lly $row]
    set slots {}
    set index 0
    foreach entry $rows {
      set orient [lindex $entry 0]
      lappend slots [list $west $y $orient] [list $east $y $orient]
      set gap [expr {$index % 2 == 0 ? $back_to_back : $middle_channel}]
      set y [snap_up [expr {$y + $height + $gap}] $lly $row]
      incr index
    }
    return $slots
  }

  # North edge of the SRAM block, west edge of the SRAM block
  proc sram_block {core width height} {
    set slots [sram_slots $core $width $height]
    set west [lindex $slots 0 0]
    set north [expr {[lindex $slots end 1] + $height}]
    return [list $west $north]
  }
}
