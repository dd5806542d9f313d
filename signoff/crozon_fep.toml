include = "signoff/crozon_fep.limits.toml"
design = "design.json"
patience = 4

# The database to judge: the final one of the ECO round for sign-off; an earlier one
# (-D variant=base -D stage=4_cts) for the netlist checks while routing runs
[vars]
variant = "eco"
stage = "6_final"
handoff = "build/handoff"

[files]
synth = "build/flow/results/ihp-sg13g2/crozon_fep/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/crozon_fep/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/crozon_fep/$variant/6_final.gds"

# Hand-off views committed under views/, built again by make handoff from the database above
[[rebuilt]]
committed = "views/crozon_fep.lef"
built = "$handoff/crozon_fep.lef"

[[rebuilt]]
committed = "views/crozon_fep_slow.lib"
built = "$handoff/crozon_fep_slow.lib"

[[rebuilt]]
committed = "views/crozon_fep_fast.lib"
built = "$handoff/crozon_fep_fast.lib"

[[rebuilt]]
committed = "views/crozon_fep.pins"
built = "$handoff/crozon_fep.pins"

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

# hresetn is released in step with hclk and timed like an AHB input (interface, AHB-Lite slave)
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]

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

# Clock-domain crossings (specification, Clocks and resets)
# The core reset reaches only its two-stage synchronizer; hresetn is released in step with hclk
# and is timed as an AHB input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer of clk"

# Scan bypasses both reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "with scan_mode high the tester drives both resets from the pins, held steady while it shifts"

# Bus handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req$*", "u_regs.ack$*", "u_regs.core_ready$*"]
reason = "four-phase request and acknowledge between hclk and clk, and the core's ready level"

# Request address, write flag and data
[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_*"]
reason = "held from before the request rises until the acknowledge returns"

# Response read data and error flag
[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_*"]
reason = "held from before the acknowledge rises until the request falls"

# AHB-Lite inputs that a register slave does not need (interface, Ports)
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "HBURST and HPROT are ignored, and HTRANS[0] only tells SEQ from NONSEQ, which a slave that serves single words treats alike"
