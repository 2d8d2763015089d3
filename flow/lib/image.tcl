# Layout pictures of a database: the placement, and the RUDY estimate of
# routing congestion. openroad -exit image.tcl (ODB, IMAGE in env)
read_db $::env(ODB)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set ::image_resolution [expr {$height / 1200.0}]
set ::image_base [file rootname $::env(IMAGE)]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $::image_resolution $::env(IMAGE)
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $::image_resolution $::image_base.rudy.png
} false
