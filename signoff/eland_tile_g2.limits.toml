kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.38

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "func_xboff"]
period_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[goal]]
figure = "bench_tile_bits_per_cycle"
min = 512

[[goal]]
figure = "bench_tile_crossing_cycles"
max = 3

# outline of grade 2: a near-square tile at 52% utilisation of its
# standard-cell area at the start of placement, spares counted; the sizing
# pass of the grade's first run gave 80.460 x 80.460 um (6,473.8 um2), and
# the goal allows about 2.4% either way, as grade 1's does
[[goal]]
figure = "die_area_um2"
min = 6320
max = 6630
