# Processing-element tile of the Yasawa-SA array, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: 305,521 um2 of placed cells at 58% utilization and
# 1.2 times taller than wide give a core of about 662.6 x 795.1 um, or a die of
# about 539,500 um2 with the core margins; the lower bound keeps the
# utilization near 58% rather than above 60%
[[goal]]
figure = "die_area_um2"
min = 520000
max = 540000
