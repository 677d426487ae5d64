[[mode]]
name = "func"
sdc = ["constraints/grade2/eland_tile_func.sdc"]

[[mode]]
name = "func_xboff"
sdc = ["constraints/grade2/eland_tile_func_xboff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade2/eland_tile_shift.sdc"]

# Budgets of the tile's own pins, derived in the SDC. Two tiles, or a tile and
# a column end, share 833 - 28 - 50 ps: 380 ps behind an input, 375 ps ahead of
# an output. West and east pins meet the slice's block-column ports through a
# side-channel buffer.
[[timing.port]]
name = ["w_*", "e_*"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["n_*", "s_*", "chain_*", "resp_*", "tile_id*"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# The chains meet the slice's scan ports at tile 0 and tile 7 through one
# port buffer, as the west and east pins meet the block-column ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.487]
output_ns = [0.0, 0.487]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after synthesis"

# Power is taken over the workload's measured window alone, in which every
# crossbar output is valid in every cycle and every segment toggles, and not
# over its power-up and table loading.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
