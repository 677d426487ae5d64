include = ["signoff/eland_rt_g2.limits.toml", "signoff/eland_rt_g2_modes.toml"]
design = "designs/eland_rt_g2.json"

# eight tiles and 18,000 own cells: drc and the flat checks run long
patience = 4

[files]
synth = "build/grade2/slice/results/1_synth.v"
odb = "build/grade2/slice/results/6_final.odb"
gds = "build/grade2/slice/results/6_final.gds"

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
  ["M9", 60.851, 23.455], ["M9", 60.851, 25.295], ["M9", 60.851, 27.135], ["M9", 60.851, 28.975], ["M9", 60.851, 30.815], ["M9", 60.851, 32.655], ["M9", 60.851, 34.495], ["M9", 72.280, 23.455], ["M9", 72.280, 25.295], ["M9", 72.280, 27.135], ["M9", 72.280, 28.975], ["M9", 72.280, 30.815], ["M9", 72.280, 32.655], ["M9", 72.280, 34.495],  # B1_0
  ["M9", 20.851, 143.455], ["M9", 20.851, 145.295], ["M9", 20.851, 147.135], ["M9", 20.851, 148.975], ["M9", 20.851, 150.815], ["M9", 20.851, 152.655], ["M9", 20.851, 154.495], ["M9", 32.280, 143.455], ["M9", 32.280, 145.295], ["M9", 32.280, 147.135], ["M9", 32.280, 148.975], ["M9", 32.280, 150.815], ["M9", 32.280, 152.655], ["M9", 32.280, 154.495],  # B0_3
  ["M9", 60.851, 183.455], ["M9", 60.851, 185.295], ["M9", 60.851, 187.135], ["M9", 60.851, 188.975], ["M9", 60.851, 190.815], ["M9", 60.851, 192.655], ["M9", 60.851, 194.495], ["M9", 72.280, 183.455], ["M9", 72.280, 185.295], ["M9", 72.280, 187.135], ["M9", 72.280, 188.975], ["M9", 72.280, 190.815], ["M9", 72.280, 192.655], ["M9", 72.280, 194.495],  # B1_4
  ["M9", 20.851, 303.455], ["M9", 20.851, 305.295], ["M9", 20.851, 307.135], ["M9", 20.851, 308.975], ["M9", 20.851, 310.815], ["M9", 20.851, 312.655], ["M9", 20.851, 314.495], ["M9", 32.280, 303.455], ["M9", 32.280, 305.295], ["M9", 32.280, 307.135], ["M9", 32.280, 308.975], ["M9", 32.280, 310.815], ["M9", 32.280, 312.655], ["M9", 32.280, 314.495],  # B0_7
  ["M9", 60.851, 343.455], ["M9", 60.851, 345.295], ["M9", 60.851, 347.135], ["M9", 60.851, 348.975], ["M9", 60.851, 350.815], ["M9", 60.851, 352.655], ["M9", 60.851, 354.495], ["M9", 72.280, 343.455], ["M9", 72.280, 345.295], ["M9", 72.280, 347.135], ["M9", 72.280, 348.975], ["M9", 72.280, 350.815], ["M9", 72.280, 352.655], ["M9", 72.280, 354.495],  # B1_8
  ["M9", 20.851, 463.455], ["M9", 20.851, 465.295], ["M9", 20.851, 467.135], ["M9", 20.851, 468.975], ["M9", 20.851, 470.815], ["M9", 20.851, 472.655], ["M9", 20.851, 474.495], ["M9", 32.280, 463.455], ["M9", 32.280, 465.295], ["M9", 32.280, 467.135], ["M9", 32.280, 468.975], ["M9", 32.280, 470.815], ["M9", 32.280, 472.655], ["M9", 32.280, 474.495],  # B0_11
  ["M9", 60.851, 503.455], ["M9", 60.851, 505.295], ["M9", 60.851, 507.135], ["M9", 60.851, 508.975], ["M9", 60.851, 510.815], ["M9", 60.851, 512.655], ["M9", 60.851, 514.495], ["M9", 72.280, 503.455], ["M9", 72.280, 505.295], ["M9", 72.280, 507.135], ["M9", 72.280, 508.975], ["M9", 72.280, 510.815], ["M9", 72.280, 512.655], ["M9", 72.280, 514.495],  # B1_12
  ["M9", 20.851, 623.455], ["M9", 20.851, 625.295], ["M9", 20.851, 627.135], ["M9", 20.851, 628.975], ["M9", 20.851, 630.815], ["M9", 20.851, 632.655], ["M9", 20.851, 634.495], ["M9", 32.280, 623.455], ["M9", 32.280, 625.295], ["M9", 32.280, 627.135], ["M9", 32.280, 628.975], ["M9", 32.280, 630.815], ["M9", 32.280, 632.655], ["M9", 32.280, 634.495],  # B0_15
  ["M9", 60.851, 663.455], ["M9", 60.851, 665.295], ["M9", 60.851, 667.135], ["M9", 60.851, 668.975], ["M9", 60.851, 670.815], ["M9", 60.851, 672.655], ["M9", 60.851, 674.495], ["M9", 72.280, 663.455], ["M9", 72.280, 665.295], ["M9", 72.280, 667.135], ["M9", 72.280, 668.975], ["M9", 72.280, 670.815], ["M9", 72.280, 672.655], ["M9", 72.280, 674.495],  # B1_16
]
sources.VDD_XB = [
  ["M9", 17.994, 67.135], ["M9", 17.994, 68.975], ["M9", 17.994, 70.815], ["M9", 23.709, 61.615], ["M9", 23.709, 63.455], ["M9", 23.709, 65.295], ["M9", 23.709, 67.135], ["M9", 23.709, 68.975], ["M9", 23.709, 70.815], ["M9", 23.709, 72.655], ["M9", 23.709, 74.495], ["M9", 23.709, 76.335], ["M9", 29.423, 61.615], ["M9", 29.423, 63.455], ["M9", 29.423, 65.295], ["M9", 29.423, 67.135], ["M9", 29.423, 68.975], ["M9", 29.423, 70.815], ["M9", 29.423, 72.655], ["M9", 29.423, 74.495], ["M9", 29.423, 76.335], ["M9", 35.137, 67.135], ["M9", 35.137, 68.975], ["M9", 35.137, 70.815],  # B0_1
  ["M9", 57.994, 107.135], ["M9", 57.994, 108.975], ["M9", 57.994, 110.815], ["M9", 63.709, 101.615], ["M9", 63.709, 103.455], ["M9", 63.709, 105.295], ["M9", 63.709, 107.135], ["M9", 63.709, 108.975], ["M9", 63.709, 110.815], ["M9", 63.709, 112.655], ["M9", 63.709, 114.495], ["M9", 63.709, 116.335], ["M9", 69.423, 101.615], ["M9", 69.423, 103.455], ["M9", 69.423, 105.295], ["M9", 69.423, 107.135], ["M9", 69.423, 108.975], ["M9", 69.423, 110.815], ["M9", 69.423, 112.655], ["M9", 69.423, 114.495], ["M9", 69.423, 116.335], ["M9", 75.137, 107.135], ["M9", 75.137, 108.975], ["M9", 75.137, 110.815],  # B1_2
  ["M9", 17.994, 227.135], ["M9", 17.994, 228.975], ["M9", 17.994, 230.815], ["M9", 23.709, 221.615], ["M9", 23.709, 223.455], ["M9", 23.709, 225.295], ["M9", 23.709, 227.135], ["M9", 23.709, 228.975], ["M9", 23.709, 230.815], ["M9", 23.709, 232.655], ["M9", 23.709, 234.495], ["M9", 23.709, 236.335], ["M9", 29.423, 221.615], ["M9", 29.423, 223.455], ["M9", 29.423, 225.295], ["M9", 29.423, 227.135], ["M9", 29.423, 228.975], ["M9", 29.423, 230.815], ["M9", 29.423, 232.655], ["M9", 29.423, 234.495], ["M9", 29.423, 236.335], ["M9", 35.137, 227.135], ["M9", 35.137, 228.975], ["M9", 35.137, 230.815],  # B0_5
  ["M9", 57.994, 267.135], ["M9", 57.994, 268.975], ["M9", 57.994, 270.815], ["M9", 63.709, 261.615], ["M9", 63.709, 263.455], ["M9", 63.709, 265.295], ["M9", 63.709, 267.135], ["M9", 63.709, 268.975], ["M9", 63.709, 270.815], ["M9", 63.709, 272.655], ["M9", 63.709, 274.495], ["M9", 63.709, 276.335], ["M9", 69.423, 261.615], ["M9", 69.423, 263.455], ["M9", 69.423, 265.295], ["M9", 69.423, 267.135], ["M9", 69.423, 268.975], ["M9", 69.423, 270.815], ["M9", 69.423, 272.655], ["M9", 69.423, 274.495], ["M9", 69.423, 276.335], ["M9", 75.137, 267.135], ["M9", 75.137, 268.975], ["M9", 75.137, 270.815],  # B1_6
  ["M9", 17.994, 387.135], ["M9", 17.994, 388.975], ["M9", 17.994, 390.815], ["M9", 23.709, 381.615], ["M9", 23.709, 383.455], ["M9", 23.709, 385.295], ["M9", 23.709, 387.135], ["M9", 23.709, 388.975], ["M9", 23.709, 390.815], ["M9", 23.709, 392.655], ["M9", 23.709, 394.495], ["M9", 23.709, 396.335], ["M9", 29.423, 381.615], ["M9", 29.423, 383.455], ["M9", 29.423, 385.295], ["M9", 29.423, 387.135], ["M9", 29.423, 388.975], ["M9", 29.423, 390.815], ["M9", 29.423, 392.655], ["M9", 29.423, 394.495], ["M9", 29.423, 396.335], ["M9", 35.137, 387.135], ["M9", 35.137, 388.975], ["M9", 35.137, 390.815],  # B0_9
  ["M9", 57.994, 427.135], ["M9", 57.994, 428.975], ["M9", 57.994, 430.815], ["M9", 63.709, 421.615], ["M9", 63.709, 423.455], ["M9", 63.709, 425.295], ["M9", 63.709, 427.135], ["M9", 63.709, 428.975], ["M9", 63.709, 430.815], ["M9", 63.709, 432.655], ["M9", 63.709, 434.495], ["M9", 63.709, 436.335], ["M9", 69.423, 421.615], ["M9", 69.423, 423.455], ["M9", 69.423, 425.295], ["M9", 69.423, 427.135], ["M9", 69.423, 428.975], ["M9", 69.423, 430.815], ["M9", 69.423, 432.655], ["M9", 69.423, 434.495], ["M9", 69.423, 436.335], ["M9", 75.137, 427.135], ["M9", 75.137, 428.975], ["M9", 75.137, 430.815],  # B1_10
  ["M9", 17.994, 547.135], ["M9", 17.994, 548.975], ["M9", 17.994, 550.815], ["M9", 23.709, 541.615], ["M9", 23.709, 543.455], ["M9", 23.709, 545.295], ["M9", 23.709, 547.135], ["M9", 23.709, 548.975], ["M9", 23.709, 550.815], ["M9", 23.709, 552.655], ["M9", 23.709, 554.495], ["M9", 23.709, 556.335], ["M9", 29.423, 541.615], ["M9", 29.423, 543.455], ["M9", 29.423, 545.295], ["M9", 29.423, 547.135], ["M9", 29.423, 548.975], ["M9", 29.423, 550.815], ["M9", 29.423, 552.655], ["M9", 29.423, 554.495], ["M9", 29.423, 556.335], ["M9", 35.137, 547.135], ["M9", 35.137, 548.975], ["M9", 35.137, 550.815],  # B0_13
  ["M9", 57.994, 587.135], ["M9", 57.994, 588.975], ["M9", 57.994, 590.815], ["M9", 63.709, 581.615], ["M9", 63.709, 583.455], ["M9", 63.709, 585.295], ["M9", 63.709, 587.135], ["M9", 63.709, 588.975], ["M9", 63.709, 590.815], ["M9", 63.709, 592.655], ["M9", 63.709, 594.495], ["M9", 63.709, 596.335], ["M9", 69.423, 581.615], ["M9", 69.423, 583.455], ["M9", 69.423, 585.295], ["M9", 69.423, 587.135], ["M9", 69.423, 588.975], ["M9", 69.423, 590.815], ["M9", 69.423, 592.655], ["M9", 69.423, 594.495], ["M9", 69.423, 596.335], ["M9", 75.137, 587.135], ["M9", 75.137, 588.975], ["M9", 75.137, 590.815],  # B1_14
]
sources.VSS = [
  ["M9", 26.566, 21.615], ["M9", 26.566, 23.455], ["M9", 26.566, 25.295], ["M9", 26.566, 27.135], ["M9", 26.566, 28.975], ["M9", 26.566, 30.815], ["M9", 26.566, 32.655], ["M9", 26.566, 34.495], ["M9", 26.566, 36.335],  # B0_0
  ["M9", 66.566, 61.615], ["M9", 66.566, 63.455], ["M9", 66.566, 65.295], ["M9", 66.566, 67.135], ["M9", 66.566, 68.975], ["M9", 66.566, 70.815], ["M9", 66.566, 72.655], ["M9", 66.566, 74.495], ["M9", 66.566, 76.335],  # B1_1
  ["M9", 26.566, 101.615], ["M9", 26.566, 103.455], ["M9", 26.566, 105.295], ["M9", 26.566, 107.135], ["M9", 26.566, 108.975], ["M9", 26.566, 110.815], ["M9", 26.566, 112.655], ["M9", 26.566, 114.495], ["M9", 26.566, 116.335],  # B0_2
  ["M9", 66.566, 141.615], ["M9", 66.566, 143.455], ["M9", 66.566, 145.295], ["M9", 66.566, 147.135], ["M9", 66.566, 148.975], ["M9", 66.566, 150.815], ["M9", 66.566, 152.655], ["M9", 66.566, 154.495], ["M9", 66.566, 156.335],  # B1_3
  ["M9", 26.566, 181.615], ["M9", 26.566, 183.455], ["M9", 26.566, 185.295], ["M9", 26.566, 187.135], ["M9", 26.566, 188.975], ["M9", 26.566, 190.815], ["M9", 26.566, 192.655], ["M9", 26.566, 194.495], ["M9", 26.566, 196.335],  # B0_4
  ["M9", 66.566, 221.615], ["M9", 66.566, 223.455], ["M9", 66.566, 225.295], ["M9", 66.566, 227.135], ["M9", 66.566, 228.975], ["M9", 66.566, 230.815], ["M9", 66.566, 232.655], ["M9", 66.566, 234.495], ["M9", 66.566, 236.335],  # B1_5
  ["M9", 26.566, 261.615], ["M9", 26.566, 263.455], ["M9", 26.566, 265.295], ["M9", 26.566, 267.135], ["M9", 26.566, 268.975], ["M9", 26.566, 270.815], ["M9", 26.566, 272.655], ["M9", 26.566, 274.495], ["M9", 26.566, 276.335],  # B0_6
  ["M9", 66.566, 301.615], ["M9", 66.566, 303.455], ["M9", 66.566, 305.295], ["M9", 66.566, 307.135], ["M9", 66.566, 308.975], ["M9", 66.566, 310.815], ["M9", 66.566, 312.655], ["M9", 66.566, 314.495], ["M9", 66.566, 316.335],  # B1_7
  ["M9", 26.566, 341.615], ["M9", 26.566, 343.455], ["M9", 26.566, 345.295], ["M9", 26.566, 347.135], ["M9", 26.566, 348.975], ["M9", 26.566, 350.815], ["M9", 26.566, 352.655], ["M9", 26.566, 354.495], ["M9", 26.566, 356.335],  # B0_8
  ["M9", 66.566, 381.615], ["M9", 66.566, 383.455], ["M9", 66.566, 385.295], ["M9", 66.566, 387.135], ["M9", 66.566, 388.975], ["M9", 66.566, 390.815], ["M9", 66.566, 392.655], ["M9", 66.566, 394.495], ["M9", 66.566, 396.335],  # B1_9
  ["M9", 26.566, 421.615], ["M9", 26.566, 423.455], ["M9", 26.566, 425.295], ["M9", 26.566, 427.135], ["M9", 26.566, 428.975], ["M9", 26.566, 430.815], ["M9", 26.566, 432.655], ["M9", 26.566, 434.495], ["M9", 26.566, 436.335],  # B0_10
  ["M9", 66.566, 461.615], ["M9", 66.566, 463.455], ["M9", 66.566, 465.295], ["M9", 66.566, 467.135], ["M9", 66.566, 468.975], ["M9", 66.566, 470.815], ["M9", 66.566, 472.655], ["M9", 66.566, 474.495], ["M9", 66.566, 476.335],  # B1_11
  ["M9", 26.566, 501.615], ["M9", 26.566, 503.455], ["M9", 26.566, 505.295], ["M9", 26.566, 507.135], ["M9", 26.566, 508.975], ["M9", 26.566, 510.815], ["M9", 26.566, 512.655], ["M9", 26.566, 514.495], ["M9", 26.566, 516.335],  # B0_12
  ["M9", 66.566, 541.615], ["M9", 66.566, 543.455], ["M9", 66.566, 545.295], ["M9", 66.566, 547.135], ["M9", 66.566, 548.975], ["M9", 66.566, 550.815], ["M9", 66.566, 552.655], ["M9", 66.566, 554.495], ["M9", 66.566, 556.335],  # B1_13
  ["M9", 26.566, 581.615], ["M9", 26.566, 583.455], ["M9", 26.566, 585.295], ["M9", 26.566, 587.135], ["M9", 26.566, 588.975], ["M9", 26.566, 590.815], ["M9", 26.566, 592.655], ["M9", 26.566, 594.495], ["M9", 26.566, 596.335],  # B0_14
  ["M9", 66.566, 621.615], ["M9", 66.566, 623.455], ["M9", 66.566, 625.295], ["M9", 66.566, 627.135], ["M9", 66.566, 628.975], ["M9", 66.566, 630.815], ["M9", 66.566, 632.655], ["M9", 66.566, 634.495], ["M9", 66.566, 636.335],  # B1_15
  ["M9", 26.566, 661.615], ["M9", 26.566, 663.455], ["M9", 26.566, 665.295], ["M9", 26.566, 667.135], ["M9", 26.566, 668.975], ["M9", 26.566, 670.815], ["M9", 26.566, 672.655], ["M9", 26.566, 674.495], ["M9", 26.566, 676.335],  # B0_16
]
