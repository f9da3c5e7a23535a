# the six-channel partition's part of the specification (derivative SQM-24)

kind = "block"
kit = "ihp-sg13g2"
cells = 47000                  # planned size for the structure check: twice the estimate of 23,500 cells for six channels

[limits]
# 0.75% at 1.25 times virus power, the partition's share of 2%; 0.6% at the virus power that is measured
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# outline at 62% utilization of the routed layout, 2% added for row and site rounding, rounded up to three
# significant figures: the first pass's routed partition held 1,505,876 um2 of cells at 60.5% on a
# 1,959.84 x 1,534.68 um die
[[goal]]
figure = "die_area_um2"
max = 3010000
