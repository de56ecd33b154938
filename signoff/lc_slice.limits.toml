# Levanter-LC slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941177
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 8
