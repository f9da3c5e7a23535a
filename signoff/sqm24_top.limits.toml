# the top level's part of the specification, derivative SQM-24 (six channels a partition)

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # planned size for the structure check: twice the estimate of 32,000 cells of the top's own logic

[limits]
# 2% per rail at 1.25 times virus power, shared between the levels as 1.25% top and 0.75% partition.
# Static drop is linear in current, so at the virus power that is measured the top's share is 1.0%.
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# port budgets by interface
[[timing.port]]
name = ["s_axis_sample_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["m_axis_nulled_*", "m_axis_dump_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["h*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput and latency, from the bench's FIGURE lines
# channels: the tracking channels built, four partitions of six
[[goal]]
figure = "bench_channels"
min = 24
max = 24

# every channel dumping every 64 samples (256 cycles) offers channels * 1000 / 256 records a kilocycle,
# and the virus run must deliver all of them; one lost record in a window of at most 40 intervals fails
[[goal]]
figure = "dump_throughput_ratio"
value = "bench_dumps_per_kcycle * 256 / (1000 * bench_channels)"
min = 0.999

[[goal]]
figure = "bench_max_weight_update_cycles"
max = 2048

[[goal]]
figure = "bench_max_sample_latency_cycles"
max = 8

# outline at 60% utilization of the top's own placeable area and 62% in the partitions, both on the routed
# layouts, at 1.6:1, 2% added for row and site rounding, rounded up to three significant figures: the first
# pass's routed top held 1,594,221 um2 of its own cells at 57.9% on a 5,014.08 x 3,133.62 um die
[[goal]]
figure = "die_area_um2"
max = 15700000
