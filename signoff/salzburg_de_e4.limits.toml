# Salzburg-DE, four-engine derivative: limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 100,000 instances at four engines; this is the ceiling
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# pass-through
[[timing.port]]
name = "pass_in_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pass_out_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# samples, results, BIST and the rest, on clk
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: one estimate every 160 cycles per engine, in the workload run
[[goal]]
figure = "cycles_per_estimate_per_engine"
value = "bench_cycles_per_estimate * bench_engines"
max = 160

# four engines give one estimate every 40 cycles
[[goal]]
figure = "bench_cycles_per_estimate"
max = 40

[[goal]]
figure = "bench_engines"
min = 4
max = 4

# outline fixed for the derivative: 2275.20 x 1750.14 um die, from 60%
# starting utilization and a width 1.3 times the height
[[goal]]
figure = "die_area_um2"
min = 3981600
max = 3982300
