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
