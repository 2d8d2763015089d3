# Floorplan: outline from the synthesized area, SRAMs, pins, power grid
export CORE_UTILIZATION_PCT = 52
export CORE_ASPECT_RATIO = 1.6
# Tree, scan and repair add to the synthesized area before sign-off
export CELL_AREA_GROWTH = 1.15

export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/netlist.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_DIR)/channels.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export TAPCELL_TCL = $(BLOCK_DIR)/rows.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MAKE_TRACKS = $(BLOCK_DIR)/tracks.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/layers.tcl

# ABC's buffers are replaced by the resizer's own
export REMOVE_ABC_BUFFERS = 1

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
