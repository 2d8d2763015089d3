# Repair on the routed database, second session: detailed routing
#
# The nets that the first session rerouted globally are routed in one
# detailed_route. A second call in the same session, or one after a full
# global reroute, read the wires that the router had written to off-grid
# SRAM and port pins as diagonal and stopped (DRT-1010, on run r24's
# replays, and the cause of r18's stop), so there is no antenna round
# here. The route stage's own antenna rounds stand.
read_db $::env(ODB)
source $::env(BLOCK_DIR)/route.tcl

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ODB_OUT)
