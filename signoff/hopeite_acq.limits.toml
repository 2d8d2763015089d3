# hopeite-acq: the specification's sign-off targets for the flat block

kind = "block"
kit = "ihp-sg13g2"

# Planned size for the size check: twice the 33,000-cell estimate, because synthesis settings alone move the count by half
cells = 66000

[limits]
ir_drop_pct = 3

# Signal and grid layers (TopMetal2 belongs to the chip)
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode: 137.14 MHz (7/960 us) and 50 MHz in func and bist, 25 MHz on both in scan shift
[[timing.clock]]
name = "acq_clk"
modes = ["func", "bist"]
period_ns = 7.2917
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "acq_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Sample streams, west: the front ends are adjacent
[[timing.port]]
name = "sat_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "ter_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# Handover and per-path tracking outputs, east: the demodulator is a long route away
[[timing.port]]
name = "ho_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "trk_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.6]

# SRAM BIST bus, south
[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# APB, north, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Search throughput: cycles per offset in replay alone (48/L at 4 lanes), and with tracking of both streams
[[goal]]
figure = "bench_search_offset_cycles"
max = 12

[[goal]]
figure = "bench_offset_cycles"
max = 15

# Tracking latency: acq_clk cycles from a live sample at the pin to its written tracking entry
[[goal]]
figure = "bench_track_latency_cycles"
max = 10

# Outline fixed at RTL freeze: 52% utilization at about 1.6:1 gives a die of 2,591.52 by 1,632.96 um
[[goal]]
figure = "die_area_um2"
max = 4232000
