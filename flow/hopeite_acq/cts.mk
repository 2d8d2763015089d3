# Clock tree and the repair after it
# Liberty's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Branch buffers every 300 um, as the clock wire estimate now allows
# (rootgates.tcl). At 100 um the deepest register stood 40 buffers
# below the clock pin.
export CTS_BUF_DISTANCE = 300
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# The gated groups are balanced by the tree builder's insertion delay.
# CTS_ARGS replaces the settings above, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list "$(CTS_BUF_LIST)" -root_buf sg13g2_buf_8

# Port budgets follow the built tree, so timing repair waits for the SDC
# to be read again with clock_tree_built set (clock.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/rootgates.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
# Repair works down the worst half of the failing endpoints
export TNS_END_PERCENT = 50
