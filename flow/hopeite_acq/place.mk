# Placement
# Scan flops on this kit are known to work only with timing-driven global
# placement off
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(BLOCK_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/release.tcl
# Scan chains are stitched on the first global placement, before the pin
# placer and the final global placement, which then see the scan nets
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/stitch.tcl
