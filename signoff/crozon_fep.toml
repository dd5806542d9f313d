include = "signoff/crozon_fep.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/crozon_fep/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/crozon_fep/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/crozon_fep/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Functional mode, then scan shift; the SDC reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/crozon_fep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crozon_fep.sdc"]

# Tester budgets, the specification's own (interface, Timing budgets)
# BIST runs at speed from the same tester edge as the sample port
[[timing.port]]
name = ["bist_start", "bist_done", "bist_fail"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chain ends at speed, like BIST; the shift budget is the entry below
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift: a quarter of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties the chain outputs low"
