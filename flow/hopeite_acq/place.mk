# Placement
# Scan flops on this kit are known to work only with timing-driven global
# placement off
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(BLOCK_DIR)/place.tcl
# After global placement: the strip region goes and the scan chains are
# stitched by the final positions (placed.tcl sources release.tcl, stitch.tcl)
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/placed.tcl
