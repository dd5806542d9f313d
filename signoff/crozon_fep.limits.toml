# Crozon-FEP block implementation specification: targets of the flat block

kind = "block"
kit = "ihp-sg13g2"

# planned cells for the size check, twice the first estimate of 33,000
cells = 66000

[timing]
max_delay_ns = 11.1

# core and fabric clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.6, 0.6]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# sample input and symbol-start strobe
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# scattered pilots to the channel estimator
[[timing.port]]
name = ["pilot_*"]
modes = ["func"]
output_ns = [0.0, 4.4]

# cells to the time deinterleaver and its ready, 65% of the core period
[[timing.port]]
name = ["cell_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sustained 2K symbol at guard interval 1/128 within 60% of its 20,318 cycles
[[goal]]
figure = "bench_busy_cycles_2k"
max = 12190

# outline fixed at RTL freeze: die 4,010.88 x 2,022.30 um, 2:1, 53% utilization with the macros counted
[[goal]]
figure = "die_area_um2"
min = 8111000
max = 8111400

# release 1.1: power on the sustained 2K workload at 90 MHz, a third below release 1.0's 40.96 mW
[[goal]]
figure = "power_mw"
max = 28.0
