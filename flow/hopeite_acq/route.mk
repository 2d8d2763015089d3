# Routing: Metal2 to Metal5 for signals, nothing on TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/preroute.tcl
# Repair on global-route parasitics after global routing. The first
# routed pass (run r14) skipped it, because each incremental reroute of its
# overflowing design took over 20 minutes. Antenna diodes go in after
# detailed routing: after global routing the router's own reroute of the
# diodes stops the stage on an overflow of two (GRT-0232, run r16), and
# that call cannot be given -allow_congestion.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# The repair on extracted parasitics runs in the ECO stage (routeeco.tcl).
# In the router's own session its incremental reroute crashed with signal
# 11 in two of three runs (r23, r25).

# Decap cells break Metal1 rules on this kit, so fill only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Global routing left an overflow of 7 after ten rounds (run r17, on
# Metal3 and Metal5), so it gets thirty. What it
# still leaves goes to the detailed router, whose violations the sign-off's
# DRC counts.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_REPORT_METRICS = 1
# The first routed pass stops the detailed router after 20 of its rounds,
# so that a GDS and a whole sign-off run exist even with violations left
export DETAILED_ROUTE_END_ITERATION = 20
