# Laumontite-PSB top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                    # twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of 3% per rail; the partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"          # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 1.2

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained workload: one beat per cycle while slots are free, no reserved slot lost
[[goal]]
figure = "bench_ingress_permille"
min = 1000

[[goal]]
figure = "bench_reserved_slot_losses"
max = 0

# Outline, fixed at RTL freeze: four partitions of 354.5 x 189.8 um stacked
# with three 12 um channels, the west strip and the east port column give a
# 341,800 um2 die; 1% is left for a late change
[[goal]]
figure = "die_area_um2"
max = 345000
