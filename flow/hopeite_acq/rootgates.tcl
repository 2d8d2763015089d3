# Root clock gates beside the acq_clk pin
#
# In park only the root net and the always-on logic may toggle, so each
# group's root gate sits in the rows just inside the pin. The global placer
# put them near their groups, up to 900 um away, so they are moved here and
# legalized before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin_box [[lindex [[$block findBTerm acq_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_top [[$block getCoreArea] yMax]

set gates {}
foreach inst [$block getInsts] {
  if { [string match u_clk/u_gate_* [$inst getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] == 0 } {
  utl::error FLW 930 "No root clock gates found under u_clk"
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set step [expr {round(8.0 * $dbu)}]
set x [expr {$pin_x - ([llength $gates] / 2) * $step}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setLocation $x [expr {$core_top - 3 * $row_height}]
  $gate setPlacementStatus PLACED
  incr x $step
}
detailed_placement

foreach gate $gates {
  lassign [$gate getLocation] gx gy
  utl::info FLW 931 [format "Root gate %s at (%.2f, %.2f)" [$gate getName] [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
  $gate setPlacementStatus FIRM
}

# Root buffers
#
# The kit's scan clock gate comes in one size, and as the root of a group
# that reaches 900 um it drove 261 fF with 1.64 ns of slew (run r16). Each
# gate therefore drives one strong buffer in the row below it, and the
# group's tree is built from that buffer.
set root_buffers {}
foreach gate $gates {
  set group [regsub {^u_clk/u_gate_(.*)\.u_cell$} [$gate getName] {\1}]
  set net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
  lassign [$gate getLocation] gx gy
  set location [list [expr {$gx / double($dbu)}] [expr {($gy - $row_height) / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -location $location \
    -buffer_name clkroot_$group -net_name clkroot_net_$group]
  lappend root_buffers [sta::sta_to_db_inst $buffer]
}
detailed_placement

foreach buffer $root_buffers {
  lassign [$buffer getLocation] bx by
  utl::info FLW 932 [format "Root buffer %s at (%.2f, %.2f)" [$buffer getName] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
  $buffer setPlacementStatus FIRM
}
global_connect

# Buffers after the inner clock gates
#
# The clock gates inside the units are the same 1 x cell, placed by their
# enable logic, and the tree builder starts each gated tree at the
# centre of its registers. A gate of u_trk drove 188 fF to that root with
# 1.16 ns of slew, which set the latest branch of the whole tree at 4.5 ns
# and with it the balancer's target. Every gate whose registers' centre
# lies more than 50 um away therefore drives a strong buffer beside it.
set gate_buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clk/u_gate_* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set sx 0
  set sy 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
      incr loads
    }
  }
  if { $loads == 0 } {
    continue
  }
  lassign [$output getAvgXY] ok gx gy
  set distance [expr {(abs($sx / $loads - $gx) + abs($sy / $loads - $gy)) / double($dbu)}]
  if { $distance <= 50 } {
    continue
  }
  lassign [$inst getLocation] lx ly
  set name [string map {/ _ \\ ""} [$inst getName]]
  set sta_net [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $sta_net \
    -location [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]] \
    -buffer_name clkgate_$name -net_name clkgate_net_$name]
  lappend gate_buffers $buffer
}
detailed_placement
utl::info FLW 934 "Inner clock gates given a buffer: [llength $gate_buffers]"
global_connect

# Channel cells go to the resizer
#
# The capture registers, their select gates and the channel bus buffers
# were fixed by the floorplan, and in run r17 a 1 x select gate on a
# channel wire still reached 3.98 ns of slew after routing. From here on
# they are only placed, so that repair may size them and the legalizer may
# shift a resized cell, which it does no further than an overlap needs.
set released 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
       && ![string match u_clk/u_gate_* [$inst getName]] && ![string match *clkroot_* [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 933 "Channel cells released to the resizer: $released"

# Clock wires for the tree builder
#
# The platform's clock estimate of 2.49 ohm/um is over five times the
# 0.44 ohm/um that extraction gives on every routing layer (run r17), so
# the tree builder saw long branches as slow and put a buffer every
# 100 um. The value here allows for the vias of a branch as well.
set_wire_rc -clock -resistance 0.6E-03 -capacitance 0.17E-03
