# Levanter-LC top: the specification's limits, speed grade 1.125 GHz
# The same block as the 1.0625 GHz grade, with clk_core at 1.125 GHz at SS,
# 0.63 V, 100 C, and the crossings' bound below its period. Every other
# clock, budget, layer, drop share, size and outline is the 1.0625 GHz
# grade's; the port budgets stay absolute, since the neighbours' delays do
# not shrink with this block's clock.
kind = "block"
kit = "asap7"
# cells: a ceiling at twice the planned size of 20,200 cells of top logic,
# since synthesis settings alone move the count by half
cells = 40400

[limits]
# the top's share of the 2% per rail; each slice holds the other 0.3%
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

[timing]
# crossings stay bounded below one period of the faster clock
max_delay_ns = 0.85

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_bus"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "imp*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 8

# the outline of the 2x2 slice array with 12 um channels and the top logic
[[goal]]
figure = "die_area_um2"
max = 40520
