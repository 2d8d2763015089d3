# Abstract, netlists and the pin list, from the final routed database
#   openroad -exit views_layout.tcl   (ODB, VIEWS in env)

read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set views $::env(VIEWS)

# Abstract
# Every layer that the block uses is blocked over the whole outline,
# because the GDS carries fill on Metal1 to TopMetal1 that a detailed
# abstract would not show. TopMetal2 carries no wire of the block, so it
# stays free.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlists
# Fill has no devices and no function, so neither netlist keeps it. The
# plain netlist also drops antenna diodes, as the flow's own final netlist
# does. The netlist with supplies keeps them, because LVS sees them.
set filler {}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch -glob [$master getType] {
      CORE_SPACER { lappend filler [$master getName]; lappend physical [$master getName] }
      CORE_ANTENNACELL - CORE_WELLTAP - ENDCAP* { lappend physical [$master getName] }
    }
  }
}
puts "views: left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $filler $views/$design.supply.v

# Pin list
# One line per pin shape, in microns: name, direction, use, layer, box.
# The LEF check and the pin table of the integration notes read it.
set out [open $views/$design.pins.txt w]
puts $out "# $design pins from [file normalize $::env(ODB)]"
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $out
puts "views: layout views of $design written"
