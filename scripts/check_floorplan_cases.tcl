# Broken copies of a placed database for the floorplan check's self-test:
# each must make scripts/check_floorplan.tcl fail.
#   ODB=placed.odb OUT=dir openroad -exit scripts/check_floorplan_cases.tcl
file mkdir $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# A west pin moved to the east edge
set pin [lindex [[$block findBTerm sat_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set original [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set width [$box getDX]
odb::dbBox_destroy $box
set moved [odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [lindex $original 1] [$die xMax] [lindex $original 3]]
write_db $::env(OUT)/pin_on_east_edge.odb
odb::dbBox_destroy $moved
odb::dbBox_create $pin $layer {*}$original

# An SRAM of the second row turned so that its pins face the row below
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend rows [list [[$inst getBBox] yMin] $inst]
  }
}
set turned [lindex [lsort -integer -index 0 $rows] 2 1]
set corner [list [[$turned getBBox] xMin] [[$turned getBBox] yMin]]
set orient [$turned getOrient]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation {*}$corner
$turned setPlacementStatus FIRM
write_db $::env(OUT)/sram_row2_facing_south.odb
$turned setPlacementStatus PLACED
$turned setOrient $orient
$turned setLocation {*}$corner
$turned setPlacementStatus FIRM

# Scan chains: one SCD connection broken in the middle of a chain, and two
# chains joined (a flop's scan input moved to a flop of another chain)
set scan {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL" } {
    lappend scan $inst
  }
}
set count [llength $scan]
set broken [[lindex $scan [expr {$count / 2}]] findITerm SCD]
set was [$broken getNet]
$broken disconnect
write_db $::env(OUT)/scan_scd_broken.odb
$broken connect $was

set moved [[lindex $scan [expr {$count / 4}]] findITerm SCD]
set was [$moved getNet]
$moved disconnect
$moved connect [[[lindex $scan [expr {3 * $count / 4}]] findITerm Q] getNet]
write_db $::env(OUT)/scan_chains_joined.odb
$moved disconnect
$moved connect $was
