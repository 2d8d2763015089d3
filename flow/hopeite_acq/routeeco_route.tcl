# Repair on the routed database, second session: routing
#
# The nets whose wires the repair removed get global routes and are
# routed again. A second detailed_route in one session reads the wires
# that the first wrote to off-grid SRAM and port pins as diagonal and
# stops (DRT-1010, on run r24's replay, and the cause of r18's stop), so
# antennas are repaired on the global routes before the one detailed
# route. The margin is there because one net kept a ratio of 286 on
# Metal2 through three rounds without one (run r24).
read_db $::env(ODB)
source $::env(BLOCK_DIR)/route.tcl

global_route -congestion_iterations 30 -allow_congestion -verbose
grt::set_allow_congestion 1
repair_antennas -ratio_margin 20
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ODB_OUT)
