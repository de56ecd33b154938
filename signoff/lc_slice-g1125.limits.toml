# Levanter-LC slice: the specification's limits, speed grade 1.125 GHz
# The same block as the 1.0625 GHz grade, with clk_core at 1.125 GHz at SS,
# 0.63 V, 100 C. Every other clock, budget, layer, drop share, size and
# outline is the 1.0625 GHz grade's; the port budgets stay absolute, since
# the neighbours' delays do not shrink with this block's clock.
kind = "block"
kit = "asap7"
# cells: a ceiling at twice the planned size of 12,200 cells, since synthesis
# settings alone move the count by half
cells = 24400

[limits]
# the slice's share of the 2% per rail; the top holds the other 1.7%
ir_drop_pct = 0.3

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888888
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

# the outline at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5641
