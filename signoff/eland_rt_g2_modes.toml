[[mode]]
name = "func"
sdc = ["constraints/grade2/eland_rt_func.sdc"]

[[mode]]
name = "func_xboff"
sdc = ["constraints/grade2/eland_rt_func_xboff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade2/eland_rt_shift.sdc"]

[[macro]]
name = "eland_tile"
lef = "build/grade2/slice/views/eland_tile.lef"
gds = "build/grade2/tile/results/6_final.gds"
lib = { slow = "build/grade2/slice/views/eland_tile_SS.lib", typical = "build/grade2/slice/views/eland_tile_TT.lib", fast = "build/grade2/slice/views/eland_tile_FF.lib" }
report = "build/grade2/tile/signoff/report.json"

# slot_sync is distributed down the block column with the column-end links
[[timing.port]]
name = "slot_sync"
input_ns = [0.0, 0.417]

# In functional modes the scan flops still time their scan inputs, so the
# scan pins keep the column-end budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_xboff"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# functional pins keep their budgets in shift
[[timing.port]]
name = ["w_*", "e_*"]
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["n_*", "s_*"]
modes = ["shift"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, each cleared into two-stage reset synchronisers: rst_n on clk and on pclk, presetn on pclk; the pclk synchroniser of rst_n also stops pready and the raise of a request at once, each in a register of its own"

[[crossing]]
scheme = "synchroniser"
from = ["por_n", "pwr_ack"]
reason = "asynchronous pins from the board and the power manager"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.request", "u_apb_cdc.acknowledge"]
reason = "four-phase handshake of the APB bridge between pclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_active"]
reason = "core reset held to the APB slave until the core has left reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.core_request_*", "u_apb_cdc.apb_response_*"]
reason = "request and response held stable while the handshake's synchronised request or acknowledge is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "every register is a 32-bit word, so the byte address bits are not decoded; the slave starts a transfer in its setup phase and ends it with pready, so it needs no penable"
