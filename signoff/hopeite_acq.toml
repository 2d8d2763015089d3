include = "signoff/hopeite_acq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hopeite_acq/results/1_2_yosys.v"
odb = "build/hopeite_acq/results/6_final.odb"
gds = "build/hopeite_acq/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports: the tester gets 40% of the chain clock's period on each side
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Shift mode: the functional ports keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the clock gates' test enables join scan_en after synthesis; the chains are stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_apb_regs.read_req", "u_apb_regs.apb_alive", "u_apb_regs.engine_alive_seen"]
reason = "Level flags of the pclk side, each taken by a two-flop synchronizer on acq_clk (hopeite-acq specification, Clock-domain crossings)."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_engine.commit_ack", "u_apb_engine.read_ack", "u_apb_engine.engine_alive", "u_apb_engine.apb_alive_seen", "u_apb_engine.irq_status", "u_clk.parked"]
reason = "Level flags of the engine, each bit taken by a two-flop synchronizer on pclk (hopeite-acq specification, Clock-domain crossings)."

[[crossing]]
scheme = "reset"
from = ["acq_rst_n", "presetn"]
reason = "Both resets assert asynchronously and are released through a two-flop synchronizer in their own domain (hopeite-acq specification, Configuration and resets)."

# Shift mode leaves scan_mode free, so the crossing check may search it with
# the resets taken from the pins
[[crossing]]
scheme = "other"
from = ["acq_rst_n", "presetn"]
modes = ["shift"]
reason = "In scan_mode both resets reach the registers straight from their pins, bypassing the synchronizers, and the tester drives them (hopeite-acq specification, Configuration and resets)."

[[crossing]]
scheme = "static"
from = ["scan_mode"]
modes = ["shift"]
reason = "scan_mode is a static level that the tester sets before the first shift and keeps through shift and capture, and the functional and BIST modes hold it at 0 (hopeite-acq integration notes, Modes)."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_*"]
reason = "The holding flops stay unchanged while the commit request is up, and the engine loads them only on its synchronized request (hopeite-acq specification, Clock-domain crossings)."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_word"]
reason = "The read address stays unchanged while the read request is up, and the engine takes it only on its synchronized request (hopeite-acq specification, Clock-domain crossings)."

[[crossing]]
scheme = "qualified"
from = ["u_apb_engine.read_data", "u_apb_engine.read_error"]
reason = "The read data and error flag stay unchanged while the read acknowledge is up, and the pclk side takes them only on its synchronized acknowledge (hopeite-acq specification, Clock-domain crossings)."

# Extra rule decks: left out, as a release of a block over 10,000 cells leaves them out
[decks]
extra_rules = false
