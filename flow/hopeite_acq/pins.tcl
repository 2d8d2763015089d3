# Pins by edge, from the data flow: streams west, handover and tracking
# east, APB with clocks and resets north, BIST and scan south below the
# west strip. The east and west pins stay above the SRAM block.
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_box [$block getCoreArea]
set core [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
  [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set master [[ord::get_db] findMaster $plan::sram_master]
lassign [plan::sram_block $core [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]] sram_west sram_north

proc port_names {args} {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_property $port name]
  }
  return $names
}

proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

set logic_bottom [expr {$sram_north + $plan::halo}]
set_io_pin_constraint -pin_names [port_names sat_* ter_*] -region left:[span $logic_bottom $die_height]
set_io_pin_constraint -pin_names [port_names ho_* trk_*] -region right:[span $logic_bottom $die_height]

# acq_clk enters above the lanes, centre-west, with its reset and pclk beside it
set clock_x [expr {0.4 * $die_width}]
set_io_pin_constraint -pin_names [port_names acq_clk acq_rst_n pclk presetn] -region top:[span [expr {$clock_x - 20}] [expr {$clock_x + 20}]]
set_io_pin_constraint -pin_names [port_names apb_*] -region top:[span [expr {$clock_x + 40}] [expr {$die_width - 20}]]

set_io_pin_constraint -pin_names [port_names bist_* scan_*] -region bottom:[span 20 [expr {$sram_west - $plan::halo}]]
