# Setup repair right after the resizer's electrical repair, so that the
# slack reported at placement shows logic depth and not unsized buffer
# trees. Cells are legalized at the start of the clock-tree stage.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -skip_last_gasp

# Buffers added since the grid was built need their supplies
global_connect
