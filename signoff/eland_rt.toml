include = "signoff/eland_rt.limits.toml"
design = "design.json"

# eight tiles and 18,000 own cells: drc and the flat checks run long
patience = 4

[files]
synth = "build/slice/results/1_synth.v"
odb = "build/slice/results/6_final.odb"
gds = "build/slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eland_rt_func.sdc"]

[[mode]]
name = "func_xboff"
sdc = ["constraints/eland_rt_func_xboff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eland_rt_shift.sdc"]

[[macro]]
name = "eland_tile"
lef = "build/slice/views/eland_tile.lef"
gds = "build/tile/results/6_final.gds"
lib = { slow = "build/slice/views/eland_tile_SS.lib", typical = "build/slice/views/eland_tile_TT.lib", fast = "build/slice/views/eland_tile_FF.lib" }
report = "build/tile/signoff/report.json"

# slot_sync is distributed down the block column with the column-end links
[[timing.port]]
name = "slot_sync"
input_ns = [0.0, 0.472]

# In functional modes the scan flops still time their scan inputs, so the
# scan pins keep the column-end budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_xboff"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# functional pins keep their budgets in shift
[[timing.port]]
name = ["w_*", "e_*"]
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["n_*", "s_*"]
modes = ["shift"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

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
reason = "asynchronous resets, each cleared into a two-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["por_n", "pwr_ack"]
reason = "asynchronous pins from the board and the power manager"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.request", "u_apb_cdc.acknowledge"]
reason = "four-phase handshake of the APB bridge between pclk and clk"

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

# Power is taken over the measured window of the workload run alone, in
# which every crossbar output is valid in every cycle and every segment
# toggles, and not over its bring-up and APB configuration.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# feed points over the pads of the delivered bump map, one line a bump, as
# scripts/bump_map.py writes them
sources.VDD = [
  ["M9", 61.554, 30.205], ["M9", 61.554, 32.045], ["M9", 61.554, 33.885], ["M9", 61.554, 35.725], ["M9", 61.554, 37.565], ["M9", 61.554, 39.405], ["M9", 61.554, 41.245], ["M9", 72.982, 30.205], ["M9", 72.982, 32.045], ["M9", 72.982, 33.885], ["M9", 72.982, 35.725], ["M9", 72.982, 37.565], ["M9", 72.982, 39.405], ["M9", 72.982, 41.245],  # B1_0
  ["M9", 21.554, 150.205], ["M9", 21.554, 152.045], ["M9", 21.554, 153.885], ["M9", 21.554, 155.725], ["M9", 21.554, 157.565], ["M9", 21.554, 159.405], ["M9", 21.554, 161.245], ["M9", 32.982, 150.205], ["M9", 32.982, 152.045], ["M9", 32.982, 153.885], ["M9", 32.982, 155.725], ["M9", 32.982, 157.565], ["M9", 32.982, 159.405], ["M9", 32.982, 161.245],  # B0_3
  ["M9", 61.554, 190.205], ["M9", 61.554, 192.045], ["M9", 61.554, 193.885], ["M9", 61.554, 195.725], ["M9", 61.554, 197.565], ["M9", 61.554, 199.405], ["M9", 61.554, 201.245], ["M9", 72.982, 190.205], ["M9", 72.982, 192.045], ["M9", 72.982, 193.885], ["M9", 72.982, 195.725], ["M9", 72.982, 197.565], ["M9", 72.982, 199.405], ["M9", 72.982, 201.245],  # B1_4
  ["M9", 21.554, 310.205], ["M9", 21.554, 312.045], ["M9", 21.554, 313.885], ["M9", 21.554, 315.725], ["M9", 21.554, 317.565], ["M9", 21.554, 319.405], ["M9", 21.554, 321.245], ["M9", 32.982, 310.205], ["M9", 32.982, 312.045], ["M9", 32.982, 313.885], ["M9", 32.982, 315.725], ["M9", 32.982, 317.565], ["M9", 32.982, 319.405], ["M9", 32.982, 321.245],  # B0_7
  ["M9", 61.554, 350.205], ["M9", 61.554, 352.045], ["M9", 61.554, 353.885], ["M9", 61.554, 355.725], ["M9", 61.554, 357.565], ["M9", 61.554, 359.405], ["M9", 61.554, 361.245], ["M9", 72.982, 350.205], ["M9", 72.982, 352.045], ["M9", 72.982, 353.885], ["M9", 72.982, 355.725], ["M9", 72.982, 357.565], ["M9", 72.982, 359.405], ["M9", 72.982, 361.245],  # B1_8
  ["M9", 21.554, 470.205], ["M9", 21.554, 472.045], ["M9", 21.554, 473.885], ["M9", 21.554, 475.725], ["M9", 21.554, 477.565], ["M9", 21.554, 479.405], ["M9", 21.554, 481.245], ["M9", 32.982, 470.205], ["M9", 32.982, 472.045], ["M9", 32.982, 473.885], ["M9", 32.982, 475.725], ["M9", 32.982, 477.565], ["M9", 32.982, 479.405], ["M9", 32.982, 481.245],  # B0_11
  ["M9", 61.554, 510.205], ["M9", 61.554, 512.045], ["M9", 61.554, 513.885], ["M9", 61.554, 515.725], ["M9", 61.554, 517.565], ["M9", 61.554, 519.405], ["M9", 61.554, 521.245], ["M9", 72.982, 510.205], ["M9", 72.982, 512.045], ["M9", 72.982, 513.885], ["M9", 72.982, 515.725], ["M9", 72.982, 517.565], ["M9", 72.982, 519.405], ["M9", 72.982, 521.245],  # B1_12
  ["M9", 21.554, 630.205], ["M9", 21.554, 632.045], ["M9", 21.554, 633.885], ["M9", 21.554, 635.725], ["M9", 21.554, 637.565], ["M9", 21.554, 639.405], ["M9", 21.554, 641.245], ["M9", 32.982, 630.205], ["M9", 32.982, 632.045], ["M9", 32.982, 633.885], ["M9", 32.982, 635.725], ["M9", 32.982, 637.565], ["M9", 32.982, 639.405], ["M9", 32.982, 641.245],  # B0_15
  ["M9", 61.554, 670.205], ["M9", 61.554, 672.045], ["M9", 61.554, 673.885], ["M9", 61.554, 675.725], ["M9", 61.554, 677.565], ["M9", 61.554, 679.405], ["M9", 61.554, 681.245], ["M9", 72.982, 670.205], ["M9", 72.982, 672.045], ["M9", 72.982, 673.885], ["M9", 72.982, 675.725], ["M9", 72.982, 677.565], ["M9", 72.982, 679.405], ["M9", 72.982, 681.245],  # B1_16
]
sources.VDD_XB = [
  ["M9", 18.696, 73.885], ["M9", 18.696, 75.725], ["M9", 18.696, 77.565], ["M9", 24.411, 68.365], ["M9", 24.411, 70.205], ["M9", 24.411, 72.045], ["M9", 24.411, 73.885], ["M9", 24.411, 75.725], ["M9", 24.411, 77.565], ["M9", 24.411, 79.405], ["M9", 24.411, 81.245], ["M9", 24.411, 83.085], ["M9", 30.125, 68.365], ["M9", 30.125, 70.205], ["M9", 30.125, 72.045], ["M9", 30.125, 73.885], ["M9", 30.125, 75.725], ["M9", 30.125, 77.565], ["M9", 30.125, 79.405], ["M9", 30.125, 81.245], ["M9", 30.125, 83.085], ["M9", 35.839, 73.885], ["M9", 35.839, 75.725], ["M9", 35.839, 77.565],  # B0_1
  ["M9", 58.696, 113.885], ["M9", 58.696, 115.725], ["M9", 58.696, 117.565], ["M9", 64.411, 108.365], ["M9", 64.411, 110.205], ["M9", 64.411, 112.045], ["M9", 64.411, 113.885], ["M9", 64.411, 115.725], ["M9", 64.411, 117.565], ["M9", 64.411, 119.405], ["M9", 64.411, 121.245], ["M9", 64.411, 123.085], ["M9", 70.125, 108.365], ["M9", 70.125, 110.205], ["M9", 70.125, 112.045], ["M9", 70.125, 113.885], ["M9", 70.125, 115.725], ["M9", 70.125, 117.565], ["M9", 70.125, 119.405], ["M9", 70.125, 121.245], ["M9", 70.125, 123.085], ["M9", 75.839, 113.885], ["M9", 75.839, 115.725], ["M9", 75.839, 117.565],  # B1_2
  ["M9", 18.696, 233.885], ["M9", 18.696, 235.725], ["M9", 18.696, 237.565], ["M9", 24.411, 228.365], ["M9", 24.411, 230.205], ["M9", 24.411, 232.045], ["M9", 24.411, 233.885], ["M9", 24.411, 235.725], ["M9", 24.411, 237.565], ["M9", 24.411, 239.405], ["M9", 24.411, 241.245], ["M9", 24.411, 243.085], ["M9", 30.125, 228.365], ["M9", 30.125, 230.205], ["M9", 30.125, 232.045], ["M9", 30.125, 233.885], ["M9", 30.125, 235.725], ["M9", 30.125, 237.565], ["M9", 30.125, 239.405], ["M9", 30.125, 241.245], ["M9", 30.125, 243.085], ["M9", 35.839, 233.885], ["M9", 35.839, 235.725], ["M9", 35.839, 237.565],  # B0_5
  ["M9", 58.696, 273.885], ["M9", 58.696, 275.725], ["M9", 58.696, 277.565], ["M9", 64.411, 268.365], ["M9", 64.411, 270.205], ["M9", 64.411, 272.045], ["M9", 64.411, 273.885], ["M9", 64.411, 275.725], ["M9", 64.411, 277.565], ["M9", 64.411, 279.405], ["M9", 64.411, 281.245], ["M9", 64.411, 283.085], ["M9", 70.125, 268.365], ["M9", 70.125, 270.205], ["M9", 70.125, 272.045], ["M9", 70.125, 273.885], ["M9", 70.125, 275.725], ["M9", 70.125, 277.565], ["M9", 70.125, 279.405], ["M9", 70.125, 281.245], ["M9", 70.125, 283.085], ["M9", 75.839, 273.885], ["M9", 75.839, 275.725], ["M9", 75.839, 277.565],  # B1_6
  ["M9", 18.696, 393.885], ["M9", 18.696, 395.725], ["M9", 18.696, 397.565], ["M9", 24.411, 388.365], ["M9", 24.411, 390.205], ["M9", 24.411, 392.045], ["M9", 24.411, 393.885], ["M9", 24.411, 395.725], ["M9", 24.411, 397.565], ["M9", 24.411, 399.405], ["M9", 24.411, 401.245], ["M9", 24.411, 403.085], ["M9", 30.125, 388.365], ["M9", 30.125, 390.205], ["M9", 30.125, 392.045], ["M9", 30.125, 393.885], ["M9", 30.125, 395.725], ["M9", 30.125, 397.565], ["M9", 30.125, 399.405], ["M9", 30.125, 401.245], ["M9", 30.125, 403.085], ["M9", 35.839, 393.885], ["M9", 35.839, 395.725], ["M9", 35.839, 397.565],  # B0_9
  ["M9", 58.696, 433.885], ["M9", 58.696, 435.725], ["M9", 58.696, 437.565], ["M9", 64.411, 428.365], ["M9", 64.411, 430.205], ["M9", 64.411, 432.045], ["M9", 64.411, 433.885], ["M9", 64.411, 435.725], ["M9", 64.411, 437.565], ["M9", 64.411, 439.405], ["M9", 64.411, 441.245], ["M9", 64.411, 443.085], ["M9", 70.125, 428.365], ["M9", 70.125, 430.205], ["M9", 70.125, 432.045], ["M9", 70.125, 433.885], ["M9", 70.125, 435.725], ["M9", 70.125, 437.565], ["M9", 70.125, 439.405], ["M9", 70.125, 441.245], ["M9", 70.125, 443.085], ["M9", 75.839, 433.885], ["M9", 75.839, 435.725], ["M9", 75.839, 437.565],  # B1_10
  ["M9", 18.696, 553.885], ["M9", 18.696, 555.725], ["M9", 18.696, 557.565], ["M9", 24.411, 548.365], ["M9", 24.411, 550.205], ["M9", 24.411, 552.045], ["M9", 24.411, 553.885], ["M9", 24.411, 555.725], ["M9", 24.411, 557.565], ["M9", 24.411, 559.405], ["M9", 24.411, 561.245], ["M9", 24.411, 563.085], ["M9", 30.125, 548.365], ["M9", 30.125, 550.205], ["M9", 30.125, 552.045], ["M9", 30.125, 553.885], ["M9", 30.125, 555.725], ["M9", 30.125, 557.565], ["M9", 30.125, 559.405], ["M9", 30.125, 561.245], ["M9", 30.125, 563.085], ["M9", 35.839, 553.885], ["M9", 35.839, 555.725], ["M9", 35.839, 557.565],  # B0_13
  ["M9", 58.696, 593.885], ["M9", 58.696, 595.725], ["M9", 58.696, 597.565], ["M9", 64.411, 588.365], ["M9", 64.411, 590.205], ["M9", 64.411, 592.045], ["M9", 64.411, 593.885], ["M9", 64.411, 595.725], ["M9", 64.411, 597.565], ["M9", 64.411, 599.405], ["M9", 64.411, 601.245], ["M9", 64.411, 603.085], ["M9", 70.125, 588.365], ["M9", 70.125, 590.205], ["M9", 70.125, 592.045], ["M9", 70.125, 593.885], ["M9", 70.125, 595.725], ["M9", 70.125, 597.565], ["M9", 70.125, 599.405], ["M9", 70.125, 601.245], ["M9", 70.125, 603.085], ["M9", 75.839, 593.885], ["M9", 75.839, 595.725], ["M9", 75.839, 597.565],  # B1_14
]
sources.VSS = [
  ["M9", 27.268, 28.365], ["M9", 27.268, 30.205], ["M9", 27.268, 32.045], ["M9", 27.268, 33.885], ["M9", 27.268, 35.725], ["M9", 27.268, 37.565], ["M9", 27.268, 39.405], ["M9", 27.268, 41.245], ["M9", 27.268, 43.085],  # B0_0
  ["M9", 67.268, 68.365], ["M9", 67.268, 70.205], ["M9", 67.268, 72.045], ["M9", 67.268, 73.885], ["M9", 67.268, 75.725], ["M9", 67.268, 77.565], ["M9", 67.268, 79.405], ["M9", 67.268, 81.245], ["M9", 67.268, 83.085],  # B1_1
  ["M9", 27.268, 108.365], ["M9", 27.268, 110.205], ["M9", 27.268, 112.045], ["M9", 27.268, 113.885], ["M9", 27.268, 115.725], ["M9", 27.268, 117.565], ["M9", 27.268, 119.405], ["M9", 27.268, 121.245], ["M9", 27.268, 123.085],  # B0_2
  ["M9", 67.268, 148.365], ["M9", 67.268, 150.205], ["M9", 67.268, 152.045], ["M9", 67.268, 153.885], ["M9", 67.268, 155.725], ["M9", 67.268, 157.565], ["M9", 67.268, 159.405], ["M9", 67.268, 161.245], ["M9", 67.268, 163.085],  # B1_3
  ["M9", 27.268, 188.365], ["M9", 27.268, 190.205], ["M9", 27.268, 192.045], ["M9", 27.268, 193.885], ["M9", 27.268, 195.725], ["M9", 27.268, 197.565], ["M9", 27.268, 199.405], ["M9", 27.268, 201.245], ["M9", 27.268, 203.085],  # B0_4
  ["M9", 67.268, 228.365], ["M9", 67.268, 230.205], ["M9", 67.268, 232.045], ["M9", 67.268, 233.885], ["M9", 67.268, 235.725], ["M9", 67.268, 237.565], ["M9", 67.268, 239.405], ["M9", 67.268, 241.245], ["M9", 67.268, 243.085],  # B1_5
  ["M9", 27.268, 268.365], ["M9", 27.268, 270.205], ["M9", 27.268, 272.045], ["M9", 27.268, 273.885], ["M9", 27.268, 275.725], ["M9", 27.268, 277.565], ["M9", 27.268, 279.405], ["M9", 27.268, 281.245], ["M9", 27.268, 283.085],  # B0_6
  ["M9", 67.268, 308.365], ["M9", 67.268, 310.205], ["M9", 67.268, 312.045], ["M9", 67.268, 313.885], ["M9", 67.268, 315.725], ["M9", 67.268, 317.565], ["M9", 67.268, 319.405], ["M9", 67.268, 321.245], ["M9", 67.268, 323.085],  # B1_7
  ["M9", 27.268, 348.365], ["M9", 27.268, 350.205], ["M9", 27.268, 352.045], ["M9", 27.268, 353.885], ["M9", 27.268, 355.725], ["M9", 27.268, 357.565], ["M9", 27.268, 359.405], ["M9", 27.268, 361.245], ["M9", 27.268, 363.085],  # B0_8
  ["M9", 67.268, 388.365], ["M9", 67.268, 390.205], ["M9", 67.268, 392.045], ["M9", 67.268, 393.885], ["M9", 67.268, 395.725], ["M9", 67.268, 397.565], ["M9", 67.268, 399.405], ["M9", 67.268, 401.245], ["M9", 67.268, 403.085],  # B1_9
  ["M9", 27.268, 428.365], ["M9", 27.268, 430.205], ["M9", 27.268, 432.045], ["M9", 27.268, 433.885], ["M9", 27.268, 435.725], ["M9", 27.268, 437.565], ["M9", 27.268, 439.405], ["M9", 27.268, 441.245], ["M9", 27.268, 443.085],  # B0_10
  ["M9", 67.268, 468.365], ["M9", 67.268, 470.205], ["M9", 67.268, 472.045], ["M9", 67.268, 473.885], ["M9", 67.268, 475.725], ["M9", 67.268, 477.565], ["M9", 67.268, 479.405], ["M9", 67.268, 481.245], ["M9", 67.268, 483.085],  # B1_11
  ["M9", 27.268, 508.365], ["M9", 27.268, 510.205], ["M9", 27.268, 512.045], ["M9", 27.268, 513.885], ["M9", 27.268, 515.725], ["M9", 27.268, 517.565], ["M9", 27.268, 519.405], ["M9", 27.268, 521.245], ["M9", 27.268, 523.085],  # B0_12
  ["M9", 67.268, 548.365], ["M9", 67.268, 550.205], ["M9", 67.268, 552.045], ["M9", 67.268, 553.885], ["M9", 67.268, 555.725], ["M9", 67.268, 557.565], ["M9", 67.268, 559.405], ["M9", 67.268, 561.245], ["M9", 67.268, 563.085],  # B1_13
  ["M9", 27.268, 588.365], ["M9", 27.268, 590.205], ["M9", 27.268, 592.045], ["M9", 27.268, 593.885], ["M9", 27.268, 595.725], ["M9", 27.268, 597.565], ["M9", 27.268, 599.405], ["M9", 27.268, 601.245], ["M9", 27.268, 603.085],  # B0_14
  ["M9", 67.268, 628.365], ["M9", 67.268, 630.205], ["M9", 67.268, 632.045], ["M9", 67.268, 633.885], ["M9", 67.268, 635.725], ["M9", 67.268, 637.565], ["M9", 67.268, 639.405], ["M9", 67.268, 641.245], ["M9", 67.268, 643.085],  # B1_15
  ["M9", 27.268, 668.365], ["M9", 27.268, 670.205], ["M9", 27.268, 672.045], ["M9", 27.268, 673.885], ["M9", 27.268, 675.725], ["M9", 27.268, 677.565], ["M9", 27.268, 679.405], ["M9", 27.268, 681.245], ["M9", 27.268, 683.085],  # B0_16
]
