# Laumontite-PSB partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                    # twice the 24,000-cell estimate of one partition

[limits]
ir_drop_pct = 1.0                # the partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline, fixed at RTL freeze: 24 macros of 1,404.5 um2 and the synthesized
# cells at 53% starting utilization give a 66,100 um2 core and a 67,300 um2
# die; 1% is left for the cells of a late change
[[goal]]
figure = "die_area_um2"
max = 68000
