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
  ["M9", 60.689, 21.835], ["M9", 60.689, 23.675], ["M9", 60.689, 25.515], ["M9", 60.689, 27.355], ["M9", 60.689, 29.195], ["M9", 60.689, 31.035], ["M9", 60.689, 32.875], ["M9", 72.118, 21.835], ["M9", 72.118, 23.675], ["M9", 72.118, 25.515], ["M9", 72.118, 27.355], ["M9", 72.118, 29.195], ["M9", 72.118, 31.035], ["M9", 72.118, 32.875],  # B1_0
  ["M9", 20.689, 141.835], ["M9", 20.689, 143.675], ["M9", 20.689, 145.515], ["M9", 20.689, 147.355], ["M9", 20.689, 149.195], ["M9", 20.689, 151.035], ["M9", 20.689, 152.875], ["M9", 32.118, 141.835], ["M9", 32.118, 143.675], ["M9", 32.118, 145.515], ["M9", 32.118, 147.355], ["M9", 32.118, 149.195], ["M9", 32.118, 151.035], ["M9", 32.118, 152.875],  # B0_3
  ["M9", 60.689, 181.835], ["M9", 60.689, 183.675], ["M9", 60.689, 185.515], ["M9", 60.689, 187.355], ["M9", 60.689, 189.195], ["M9", 60.689, 191.035], ["M9", 60.689, 192.875], ["M9", 72.118, 181.835], ["M9", 72.118, 183.675], ["M9", 72.118, 185.515], ["M9", 72.118, 187.355], ["M9", 72.118, 189.195], ["M9", 72.118, 191.035], ["M9", 72.118, 192.875],  # B1_4
  ["M9", 20.689, 301.835], ["M9", 20.689, 303.675], ["M9", 20.689, 305.515], ["M9", 20.689, 307.355], ["M9", 20.689, 309.195], ["M9", 20.689, 311.035], ["M9", 20.689, 312.875], ["M9", 32.118, 301.835], ["M9", 32.118, 303.675], ["M9", 32.118, 305.515], ["M9", 32.118, 307.355], ["M9", 32.118, 309.195], ["M9", 32.118, 311.035], ["M9", 32.118, 312.875],  # B0_7
  ["M9", 60.689, 341.835], ["M9", 60.689, 343.675], ["M9", 60.689, 345.515], ["M9", 60.689, 347.355], ["M9", 60.689, 349.195], ["M9", 60.689, 351.035], ["M9", 60.689, 352.875], ["M9", 72.118, 341.835], ["M9", 72.118, 343.675], ["M9", 72.118, 345.515], ["M9", 72.118, 347.355], ["M9", 72.118, 349.195], ["M9", 72.118, 351.035], ["M9", 72.118, 352.875],  # B1_8
  ["M9", 20.689, 461.835], ["M9", 20.689, 463.675], ["M9", 20.689, 465.515], ["M9", 20.689, 467.355], ["M9", 20.689, 469.195], ["M9", 20.689, 471.035], ["M9", 20.689, 472.875], ["M9", 32.118, 461.835], ["M9", 32.118, 463.675], ["M9", 32.118, 465.515], ["M9", 32.118, 467.355], ["M9", 32.118, 469.195], ["M9", 32.118, 471.035], ["M9", 32.118, 472.875],  # B0_11
  ["M9", 60.689, 501.835], ["M9", 60.689, 503.675], ["M9", 60.689, 505.515], ["M9", 60.689, 507.355], ["M9", 60.689, 509.195], ["M9", 60.689, 511.035], ["M9", 60.689, 512.875], ["M9", 72.118, 501.835], ["M9", 72.118, 503.675], ["M9", 72.118, 505.515], ["M9", 72.118, 507.355], ["M9", 72.118, 509.195], ["M9", 72.118, 511.035], ["M9", 72.118, 512.875],  # B1_12
  ["M9", 20.689, 621.835], ["M9", 20.689, 623.675], ["M9", 20.689, 625.515], ["M9", 20.689, 627.355], ["M9", 20.689, 629.195], ["M9", 20.689, 631.035], ["M9", 20.689, 632.875], ["M9", 32.118, 621.835], ["M9", 32.118, 623.675], ["M9", 32.118, 625.515], ["M9", 32.118, 627.355], ["M9", 32.118, 629.195], ["M9", 32.118, 631.035], ["M9", 32.118, 632.875],  # B0_15
  ["M9", 60.689, 661.835], ["M9", 60.689, 663.675], ["M9", 60.689, 665.515], ["M9", 60.689, 667.355], ["M9", 60.689, 669.195], ["M9", 60.689, 671.035], ["M9", 60.689, 672.875], ["M9", 72.118, 661.835], ["M9", 72.118, 663.675], ["M9", 72.118, 665.515], ["M9", 72.118, 667.355], ["M9", 72.118, 669.195], ["M9", 72.118, 671.035], ["M9", 72.118, 672.875],  # B1_16
]
sources.VDD_XB = [
  ["M9", 17.832, 65.515], ["M9", 17.832, 67.355], ["M9", 17.832, 69.195], ["M9", 23.547, 59.995], ["M9", 23.547, 61.835], ["M9", 23.547, 63.675], ["M9", 23.547, 65.515], ["M9", 23.547, 67.355], ["M9", 23.547, 69.195], ["M9", 23.547, 71.035], ["M9", 23.547, 72.875], ["M9", 23.547, 74.715], ["M9", 29.261, 59.995], ["M9", 29.261, 61.835], ["M9", 29.261, 63.675], ["M9", 29.261, 65.515], ["M9", 29.261, 67.355], ["M9", 29.261, 69.195], ["M9", 29.261, 71.035], ["M9", 29.261, 72.875], ["M9", 29.261, 74.715], ["M9", 34.975, 65.515], ["M9", 34.975, 67.355], ["M9", 34.975, 69.195],  # B0_1
  ["M9", 57.832, 105.515], ["M9", 57.832, 107.355], ["M9", 57.832, 109.195], ["M9", 63.547, 99.995], ["M9", 63.547, 101.835], ["M9", 63.547, 103.675], ["M9", 63.547, 105.515], ["M9", 63.547, 107.355], ["M9", 63.547, 109.195], ["M9", 63.547, 111.035], ["M9", 63.547, 112.875], ["M9", 63.547, 114.715], ["M9", 69.261, 99.995], ["M9", 69.261, 101.835], ["M9", 69.261, 103.675], ["M9", 69.261, 105.515], ["M9", 69.261, 107.355], ["M9", 69.261, 109.195], ["M9", 69.261, 111.035], ["M9", 69.261, 112.875], ["M9", 69.261, 114.715], ["M9", 74.975, 105.515], ["M9", 74.975, 107.355], ["M9", 74.975, 109.195],  # B1_2
  ["M9", 17.832, 225.515], ["M9", 17.832, 227.355], ["M9", 17.832, 229.195], ["M9", 23.547, 219.995], ["M9", 23.547, 221.835], ["M9", 23.547, 223.675], ["M9", 23.547, 225.515], ["M9", 23.547, 227.355], ["M9", 23.547, 229.195], ["M9", 23.547, 231.035], ["M9", 23.547, 232.875], ["M9", 23.547, 234.715], ["M9", 29.261, 219.995], ["M9", 29.261, 221.835], ["M9", 29.261, 223.675], ["M9", 29.261, 225.515], ["M9", 29.261, 227.355], ["M9", 29.261, 229.195], ["M9", 29.261, 231.035], ["M9", 29.261, 232.875], ["M9", 29.261, 234.715], ["M9", 34.975, 225.515], ["M9", 34.975, 227.355], ["M9", 34.975, 229.195],  # B0_5
  ["M9", 57.832, 265.515], ["M9", 57.832, 267.355], ["M9", 57.832, 269.195], ["M9", 63.547, 259.995], ["M9", 63.547, 261.835], ["M9", 63.547, 263.675], ["M9", 63.547, 265.515], ["M9", 63.547, 267.355], ["M9", 63.547, 269.195], ["M9", 63.547, 271.035], ["M9", 63.547, 272.875], ["M9", 63.547, 274.715], ["M9", 69.261, 259.995], ["M9", 69.261, 261.835], ["M9", 69.261, 263.675], ["M9", 69.261, 265.515], ["M9", 69.261, 267.355], ["M9", 69.261, 269.195], ["M9", 69.261, 271.035], ["M9", 69.261, 272.875], ["M9", 69.261, 274.715], ["M9", 74.975, 265.515], ["M9", 74.975, 267.355], ["M9", 74.975, 269.195],  # B1_6
  ["M9", 17.832, 385.515], ["M9", 17.832, 387.355], ["M9", 17.832, 389.195], ["M9", 23.547, 379.995], ["M9", 23.547, 381.835], ["M9", 23.547, 383.675], ["M9", 23.547, 385.515], ["M9", 23.547, 387.355], ["M9", 23.547, 389.195], ["M9", 23.547, 391.035], ["M9", 23.547, 392.875], ["M9", 23.547, 394.715], ["M9", 29.261, 379.995], ["M9", 29.261, 381.835], ["M9", 29.261, 383.675], ["M9", 29.261, 385.515], ["M9", 29.261, 387.355], ["M9", 29.261, 389.195], ["M9", 29.261, 391.035], ["M9", 29.261, 392.875], ["M9", 29.261, 394.715], ["M9", 34.975, 385.515], ["M9", 34.975, 387.355], ["M9", 34.975, 389.195],  # B0_9
  ["M9", 57.832, 425.515], ["M9", 57.832, 427.355], ["M9", 57.832, 429.195], ["M9", 63.547, 419.995], ["M9", 63.547, 421.835], ["M9", 63.547, 423.675], ["M9", 63.547, 425.515], ["M9", 63.547, 427.355], ["M9", 63.547, 429.195], ["M9", 63.547, 431.035], ["M9", 63.547, 432.875], ["M9", 63.547, 434.715], ["M9", 69.261, 419.995], ["M9", 69.261, 421.835], ["M9", 69.261, 423.675], ["M9", 69.261, 425.515], ["M9", 69.261, 427.355], ["M9", 69.261, 429.195], ["M9", 69.261, 431.035], ["M9", 69.261, 432.875], ["M9", 69.261, 434.715], ["M9", 74.975, 425.515], ["M9", 74.975, 427.355], ["M9", 74.975, 429.195],  # B1_10
  ["M9", 17.832, 545.515], ["M9", 17.832, 547.355], ["M9", 17.832, 549.195], ["M9", 23.547, 539.995], ["M9", 23.547, 541.835], ["M9", 23.547, 543.675], ["M9", 23.547, 545.515], ["M9", 23.547, 547.355], ["M9", 23.547, 549.195], ["M9", 23.547, 551.035], ["M9", 23.547, 552.875], ["M9", 23.547, 554.715], ["M9", 29.261, 539.995], ["M9", 29.261, 541.835], ["M9", 29.261, 543.675], ["M9", 29.261, 545.515], ["M9", 29.261, 547.355], ["M9", 29.261, 549.195], ["M9", 29.261, 551.035], ["M9", 29.261, 552.875], ["M9", 29.261, 554.715], ["M9", 34.975, 545.515], ["M9", 34.975, 547.355], ["M9", 34.975, 549.195],  # B0_13
  ["M9", 57.832, 585.515], ["M9", 57.832, 587.355], ["M9", 57.832, 589.195], ["M9", 63.547, 579.995], ["M9", 63.547, 581.835], ["M9", 63.547, 583.675], ["M9", 63.547, 585.515], ["M9", 63.547, 587.355], ["M9", 63.547, 589.195], ["M9", 63.547, 591.035], ["M9", 63.547, 592.875], ["M9", 63.547, 594.715], ["M9", 69.261, 579.995], ["M9", 69.261, 581.835], ["M9", 69.261, 583.675], ["M9", 69.261, 585.515], ["M9", 69.261, 587.355], ["M9", 69.261, 589.195], ["M9", 69.261, 591.035], ["M9", 69.261, 592.875], ["M9", 69.261, 594.715], ["M9", 74.975, 585.515], ["M9", 74.975, 587.355], ["M9", 74.975, 589.195],  # B1_14
]
sources.VSS = [
  ["M9", 26.404, 19.995], ["M9", 26.404, 21.835], ["M9", 26.404, 23.675], ["M9", 26.404, 25.515], ["M9", 26.404, 27.355], ["M9", 26.404, 29.195], ["M9", 26.404, 31.035], ["M9", 26.404, 32.875], ["M9", 26.404, 34.715],  # B0_0
  ["M9", 66.404, 59.995], ["M9", 66.404, 61.835], ["M9", 66.404, 63.675], ["M9", 66.404, 65.515], ["M9", 66.404, 67.355], ["M9", 66.404, 69.195], ["M9", 66.404, 71.035], ["M9", 66.404, 72.875], ["M9", 66.404, 74.715],  # B1_1
  ["M9", 26.404, 99.995], ["M9", 26.404, 101.835], ["M9", 26.404, 103.675], ["M9", 26.404, 105.515], ["M9", 26.404, 107.355], ["M9", 26.404, 109.195], ["M9", 26.404, 111.035], ["M9", 26.404, 112.875], ["M9", 26.404, 114.715],  # B0_2
  ["M9", 66.404, 139.995], ["M9", 66.404, 141.835], ["M9", 66.404, 143.675], ["M9", 66.404, 145.515], ["M9", 66.404, 147.355], ["M9", 66.404, 149.195], ["M9", 66.404, 151.035], ["M9", 66.404, 152.875], ["M9", 66.404, 154.715],  # B1_3
  ["M9", 26.404, 179.995], ["M9", 26.404, 181.835], ["M9", 26.404, 183.675], ["M9", 26.404, 185.515], ["M9", 26.404, 187.355], ["M9", 26.404, 189.195], ["M9", 26.404, 191.035], ["M9", 26.404, 192.875], ["M9", 26.404, 194.715],  # B0_4
  ["M9", 66.404, 219.995], ["M9", 66.404, 221.835], ["M9", 66.404, 223.675], ["M9", 66.404, 225.515], ["M9", 66.404, 227.355], ["M9", 66.404, 229.195], ["M9", 66.404, 231.035], ["M9", 66.404, 232.875], ["M9", 66.404, 234.715],  # B1_5
  ["M9", 26.404, 259.995], ["M9", 26.404, 261.835], ["M9", 26.404, 263.675], ["M9", 26.404, 265.515], ["M9", 26.404, 267.355], ["M9", 26.404, 269.195], ["M9", 26.404, 271.035], ["M9", 26.404, 272.875], ["M9", 26.404, 274.715],  # B0_6
  ["M9", 66.404, 299.995], ["M9", 66.404, 301.835], ["M9", 66.404, 303.675], ["M9", 66.404, 305.515], ["M9", 66.404, 307.355], ["M9", 66.404, 309.195], ["M9", 66.404, 311.035], ["M9", 66.404, 312.875], ["M9", 66.404, 314.715],  # B1_7
  ["M9", 26.404, 339.995], ["M9", 26.404, 341.835], ["M9", 26.404, 343.675], ["M9", 26.404, 345.515], ["M9", 26.404, 347.355], ["M9", 26.404, 349.195], ["M9", 26.404, 351.035], ["M9", 26.404, 352.875], ["M9", 26.404, 354.715],  # B0_8
  ["M9", 66.404, 379.995], ["M9", 66.404, 381.835], ["M9", 66.404, 383.675], ["M9", 66.404, 385.515], ["M9", 66.404, 387.355], ["M9", 66.404, 389.195], ["M9", 66.404, 391.035], ["M9", 66.404, 392.875], ["M9", 66.404, 394.715],  # B1_9
  ["M9", 26.404, 419.995], ["M9", 26.404, 421.835], ["M9", 26.404, 423.675], ["M9", 26.404, 425.515], ["M9", 26.404, 427.355], ["M9", 26.404, 429.195], ["M9", 26.404, 431.035], ["M9", 26.404, 432.875], ["M9", 26.404, 434.715],  # B0_10
  ["M9", 66.404, 459.995], ["M9", 66.404, 461.835], ["M9", 66.404, 463.675], ["M9", 66.404, 465.515], ["M9", 66.404, 467.355], ["M9", 66.404, 469.195], ["M9", 66.404, 471.035], ["M9", 66.404, 472.875], ["M9", 66.404, 474.715],  # B1_11
  ["M9", 26.404, 499.995], ["M9", 26.404, 501.835], ["M9", 26.404, 503.675], ["M9", 26.404, 505.515], ["M9", 26.404, 507.355], ["M9", 26.404, 509.195], ["M9", 26.404, 511.035], ["M9", 26.404, 512.875], ["M9", 26.404, 514.715],  # B0_12
  ["M9", 66.404, 539.995], ["M9", 66.404, 541.835], ["M9", 66.404, 543.675], ["M9", 66.404, 545.515], ["M9", 66.404, 547.355], ["M9", 66.404, 549.195], ["M9", 66.404, 551.035], ["M9", 66.404, 552.875], ["M9", 66.404, 554.715],  # B1_13
  ["M9", 26.404, 579.995], ["M9", 26.404, 581.835], ["M9", 26.404, 583.675], ["M9", 26.404, 585.515], ["M9", 26.404, 587.355], ["M9", 26.404, 589.195], ["M9", 26.404, 591.035], ["M9", 26.404, 592.875], ["M9", 26.404, 594.715],  # B0_14
  ["M9", 66.404, 619.995], ["M9", 66.404, 621.835], ["M9", 66.404, 623.675], ["M9", 66.404, 625.515], ["M9", 66.404, 627.355], ["M9", 66.404, 629.195], ["M9", 66.404, 631.035], ["M9", 66.404, 632.875], ["M9", 66.404, 634.715],  # B1_15
  ["M9", 26.404, 659.995], ["M9", 26.404, 661.835], ["M9", 26.404, 663.675], ["M9", 26.404, 665.515], ["M9", 26.404, 667.355], ["M9", 26.404, 669.195], ["M9", 26.404, 671.035], ["M9", 26.404, 672.875], ["M9", 26.404, 674.715],  # B0_16
]
