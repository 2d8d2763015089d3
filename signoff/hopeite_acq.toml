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
