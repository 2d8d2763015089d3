# Timing and congestion after global placement: slack at the slow corner
# with the SDC's derates and uncertainty, the worst endpoints with their
# start points, cells per unit, and a global route for congestion.
#   openroad -exit report.tcl   (ODB, SDC, REPORT prefix, *_LIBS in env)
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(SDC)
estimate_parasitics -placement

set prefix $::env(REPORT)
set out [open $prefix.timing.rpt w]
puts $out [format "setup WNS slow %.3f ns" [sta::worst_slack -max -corner slow]]
puts $out [format "setup TNS slow %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $out [format "hold WNS fast %.3f ns" [sta::worst_slack -min -corner fast]]
puts $out [format "hold TNS fast %.3f ns" [sta::total_negative_slack -min -corner fast]]
close $out

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format end > $prefix.endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format summary >> $prefix.endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 3 > $prefix.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -format summary > $prefix.hold.rpt
report_design_area > $prefix.area.rpt
report_clock_min_period >> $prefix.timing.rpt

# Congestion: a short global route at the router's capacities, with a
# picture of the overflow
source $::env(ROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $prefix.congestion.rpt
estimate_parasitics -global_routing
set congested 0
if { [file exists $prefix.congestion.rpt] } {
  set handle [open $prefix.congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set out [open $prefix.timing.rpt a]
puts $out "global route: $congested congested places"
puts $out [format "setup WNS slow after global route %.3f ns" [sta::worst_slack -max -corner slow]]
puts $out [format "setup TNS slow after global route %.3f ns" [sta::total_negative_slack -max -corner slow]]
close $out
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format summary > $prefix.endpoints_grt.rpt

if { [info exists ::env(IMAGE)] } {
  set ::image_resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1200.0}]
  gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $::image_resolution $::env(IMAGE)
  } false
}
