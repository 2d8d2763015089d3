# Core outline from the synthesized netlist: standard-cell area at its scan
# size, grown for the tree and repair, plus the macros, at the target
# utilization and aspect ratio. Writes die_area and core_area in microns.
#   openroad -exit outline.tcl   (ODB, OUTLINE and the floorplan settings in env)
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Row and site of the kit, in microns
set site [lindex [[lindex [$db getLibs] 0] getSites] 0]
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if { [$candidate getName] eq "CoreSite" } {
      set site $candidate
    }
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  # ABC buffers are removed at the start of the floorplan step
  if { [string match sg13g2_buf_* $name] } {
    continue
  }
  # A flop counts at the size of its scan twin
  if { [regexp {^sg13g2_(df\w+)$} $name -> base] } {
    set twin [$db findMaster sg13g2_s$base]
    if { $twin ne "NULL" } {
      set master $twin
    }
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set utilization [expr {$::env(CORE_UTILIZATION_PCT) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set growth $::env(CELL_AREA_GROWTH)
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]

# Die margin: 21 sites and 3 rows around the core
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

set out [open $::env(OUTLINE) w]
puts $out [format "die_area 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "core_area %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
puts $out [format "# cells %.0f um2 (%d flops at scan size), grown %.2f; macros %.0f um2; core %.0f x %.0f um at %s%%" \
  $cell_area $flops $growth $macro_area $width $height $::env(CORE_UTILIZATION_PCT)]
close $out
utl::info FLW 910 [format "Core %.1f x %.1f um from %.0f um2 of cells and %.0f um2 of macros" $width $height $cell_area $macro_area]
