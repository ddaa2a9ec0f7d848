kind = "block"
kit = "asap7"
# Planned size corrected from the first estimate of 26,000 cells to the
# synthesized slice of 104,000 cells (merge, directory and drain engine at
# full size); the ceiling is twice the planned size
cells = 208000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[goal]]
figure = "bench_merge_width"
min = 16
max = 32

[[goal]]
figure = "update_interval_excess_cycles"
value = "bench_update_interval_cycles - 5 - 32 / bench_merge_width"
max = 0.0

# Outline at RTL freeze: the slice at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 45000
