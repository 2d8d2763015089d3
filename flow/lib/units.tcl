# Cells per unit: instances grouped by the first level of their name,
# counted with and without buffers, with their area.
#   openroad -exit units.tcl   (ODB and REPORT in env)
read_db $::env(ODB)
set block [ord::get_db_block]

set total(all) 0
set total(logic) 0
set total(area) 0.0
set total(flops) 0
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set slash [string first / $name]
  set unit [expr {$slash < 0 ? "(top)" : [string range $name 0 [expr {$slash - 1}]]}]
  if { ![dict exists $units $unit] } {
    dict set units $unit {all 0 logic 0 area 0.0 flops 0}
  }
  set cell [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict with units $unit {
    incr all
    set area [expr {$area + $cell_area}]
    if { ![regexp {^sg13g2_(buf|tie)} $cell] } {
      incr logic
    }
    if { [regexp {^sg13g2_s?df} $cell] } {
      incr flops
    }
  }
}

set out [open $::env(REPORT) w]
puts $out [format "%-24s %8s %8s %8s %12s" unit cells logic flops area_um2]
foreach unit [lsort -dictionary [dict keys $units]] {
  dict with units $unit {
    puts $out [format "%-24s %8d %8d %8d %12.0f" $unit $all $logic $flops $area]
    incr total(all) $all
    incr total(logic) $logic
    incr total(flops) $flops
    set total(area) [expr {$total(area) + $area}]
  }
}
puts $out [format "%-24s %8d %8d %8d %12.0f" total $total(all) $total(logic) $total(flops) $total(area)]
puts $out "logic: cells other than buffers and tie cells"
close $out
puts [exec cat $::env(REPORT)]
