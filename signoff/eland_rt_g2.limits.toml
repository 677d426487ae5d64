kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.02

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "pclk"
modes = ["func", "func_xboff", "shift"]
period_ns = 10.0

[[timing.port]]
name = ["w_*", "e_*"]
modes = ["func", "func_xboff"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["n_*", "s_*"]
modes = ["func", "func_xboff"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "func_xboff"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_slice_bits_per_cycle"
min = 4096

# outline: eight tiles at 52% utilisation, channels of at most 10 um, and
# both column ends
[[goal]]
figure = "die_area_um2"
max = 68000
