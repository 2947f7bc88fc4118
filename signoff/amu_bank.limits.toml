# Linaria-AMU bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline fixed at RTL freeze: 166.320 x 66.960 um, the die that 53% utilization
# gives from the synthesized cells (scan flops counted) and the nine register files
[[goal]]
figure = "die_area_um2"
min = 11130
max = 11140

[[goal]]
figure = "die_width_um"
min = 166.31
max = 166.33

[[goal]]
figure = "die_height_um"
min = 66.95
max = 66.97
