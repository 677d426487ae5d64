include = ["signoff/eland_rt.limits.toml", "signoff/eland_rt_modes.toml"]
design = "design.json"

# eight tiles and 18,000 own cells: drc and the flat checks run long
patience = 4

[files]
synth = "build/slice/results/1_synth.v"
odb = "build/slice/results/6_final.odb"
gds = "build/slice/results/6_final.gds"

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
  ["M9", 60.473, 21.970], ["M9", 60.473, 23.810], ["M9", 60.473, 25.650], ["M9", 60.473, 27.490], ["M9", 60.473, 29.330], ["M9", 60.473, 31.170], ["M9", 60.473, 33.010], ["M9", 71.902, 21.970], ["M9", 71.902, 23.810], ["M9", 71.902, 25.650], ["M9", 71.902, 27.490], ["M9", 71.902, 29.330], ["M9", 71.902, 31.170], ["M9", 71.902, 33.010],  # B1_0
  ["M9", 20.473, 141.970], ["M9", 20.473, 143.810], ["M9", 20.473, 145.650], ["M9", 20.473, 147.490], ["M9", 20.473, 149.330], ["M9", 20.473, 151.170], ["M9", 20.473, 153.010], ["M9", 31.902, 141.970], ["M9", 31.902, 143.810], ["M9", 31.902, 145.650], ["M9", 31.902, 147.490], ["M9", 31.902, 149.330], ["M9", 31.902, 151.170], ["M9", 31.902, 153.010],  # B0_3
  ["M9", 60.473, 181.970], ["M9", 60.473, 183.810], ["M9", 60.473, 185.650], ["M9", 60.473, 187.490], ["M9", 60.473, 189.330], ["M9", 60.473, 191.170], ["M9", 60.473, 193.010], ["M9", 71.902, 181.970], ["M9", 71.902, 183.810], ["M9", 71.902, 185.650], ["M9", 71.902, 187.490], ["M9", 71.902, 189.330], ["M9", 71.902, 191.170], ["M9", 71.902, 193.010],  # B1_4
  ["M9", 20.473, 301.970], ["M9", 20.473, 303.810], ["M9", 20.473, 305.650], ["M9", 20.473, 307.490], ["M9", 20.473, 309.330], ["M9", 20.473, 311.170], ["M9", 20.473, 313.010], ["M9", 31.902, 301.970], ["M9", 31.902, 303.810], ["M9", 31.902, 305.650], ["M9", 31.902, 307.490], ["M9", 31.902, 309.330], ["M9", 31.902, 311.170], ["M9", 31.902, 313.010],  # B0_7
  ["M9", 60.473, 341.970], ["M9", 60.473, 343.810], ["M9", 60.473, 345.650], ["M9", 60.473, 347.490], ["M9", 60.473, 349.330], ["M9", 60.473, 351.170], ["M9", 60.473, 353.010], ["M9", 71.902, 341.970], ["M9", 71.902, 343.810], ["M9", 71.902, 345.650], ["M9", 71.902, 347.490], ["M9", 71.902, 349.330], ["M9", 71.902, 351.170], ["M9", 71.902, 353.010],  # B1_8
  ["M9", 20.473, 461.970], ["M9", 20.473, 463.810], ["M9", 20.473, 465.650], ["M9", 20.473, 467.490], ["M9", 20.473, 469.330], ["M9", 20.473, 471.170], ["M9", 20.473, 473.010], ["M9", 31.902, 461.970], ["M9", 31.902, 463.810], ["M9", 31.902, 465.650], ["M9", 31.902, 467.490], ["M9", 31.902, 469.330], ["M9", 31.902, 471.170], ["M9", 31.902, 473.010],  # B0_11
  ["M9", 60.473, 501.970], ["M9", 60.473, 503.810], ["M9", 60.473, 505.650], ["M9", 60.473, 507.490], ["M9", 60.473, 509.330], ["M9", 60.473, 511.170], ["M9", 60.473, 513.010], ["M9", 71.902, 501.970], ["M9", 71.902, 503.810], ["M9", 71.902, 505.650], ["M9", 71.902, 507.490], ["M9", 71.902, 509.330], ["M9", 71.902, 511.170], ["M9", 71.902, 513.010],  # B1_12
  ["M9", 20.473, 621.970], ["M9", 20.473, 623.810], ["M9", 20.473, 625.650], ["M9", 20.473, 627.490], ["M9", 20.473, 629.330], ["M9", 20.473, 631.170], ["M9", 20.473, 633.010], ["M9", 31.902, 621.970], ["M9", 31.902, 623.810], ["M9", 31.902, 625.650], ["M9", 31.902, 627.490], ["M9", 31.902, 629.330], ["M9", 31.902, 631.170], ["M9", 31.902, 633.010],  # B0_15
  ["M9", 60.473, 661.970], ["M9", 60.473, 663.810], ["M9", 60.473, 665.650], ["M9", 60.473, 667.490], ["M9", 60.473, 669.330], ["M9", 60.473, 671.170], ["M9", 60.473, 673.010], ["M9", 71.902, 661.970], ["M9", 71.902, 663.810], ["M9", 71.902, 665.650], ["M9", 71.902, 667.490], ["M9", 71.902, 669.330], ["M9", 71.902, 671.170], ["M9", 71.902, 673.010],  # B1_16
]
sources.VDD_XB = [
  ["M9", 17.616, 65.650], ["M9", 17.616, 67.490], ["M9", 17.616, 69.330], ["M9", 23.331, 60.130], ["M9", 23.331, 61.970], ["M9", 23.331, 63.810], ["M9", 23.331, 65.650], ["M9", 23.331, 67.490], ["M9", 23.331, 69.330], ["M9", 23.331, 71.170], ["M9", 23.331, 73.010], ["M9", 23.331, 74.850], ["M9", 29.045, 60.130], ["M9", 29.045, 61.970], ["M9", 29.045, 63.810], ["M9", 29.045, 65.650], ["M9", 29.045, 67.490], ["M9", 29.045, 69.330], ["M9", 29.045, 71.170], ["M9", 29.045, 73.010], ["M9", 29.045, 74.850], ["M9", 34.759, 65.650], ["M9", 34.759, 67.490], ["M9", 34.759, 69.330],  # B0_1
  ["M9", 57.616, 105.650], ["M9", 57.616, 107.490], ["M9", 57.616, 109.330], ["M9", 63.331, 100.130], ["M9", 63.331, 101.970], ["M9", 63.331, 103.810], ["M9", 63.331, 105.650], ["M9", 63.331, 107.490], ["M9", 63.331, 109.330], ["M9", 63.331, 111.170], ["M9", 63.331, 113.010], ["M9", 63.331, 114.850], ["M9", 69.045, 100.130], ["M9", 69.045, 101.970], ["M9", 69.045, 103.810], ["M9", 69.045, 105.650], ["M9", 69.045, 107.490], ["M9", 69.045, 109.330], ["M9", 69.045, 111.170], ["M9", 69.045, 113.010], ["M9", 69.045, 114.850], ["M9", 74.759, 105.650], ["M9", 74.759, 107.490], ["M9", 74.759, 109.330],  # B1_2
  ["M9", 17.616, 225.650], ["M9", 17.616, 227.490], ["M9", 17.616, 229.330], ["M9", 23.331, 220.130], ["M9", 23.331, 221.970], ["M9", 23.331, 223.810], ["M9", 23.331, 225.650], ["M9", 23.331, 227.490], ["M9", 23.331, 229.330], ["M9", 23.331, 231.170], ["M9", 23.331, 233.010], ["M9", 23.331, 234.850], ["M9", 29.045, 220.130], ["M9", 29.045, 221.970], ["M9", 29.045, 223.810], ["M9", 29.045, 225.650], ["M9", 29.045, 227.490], ["M9", 29.045, 229.330], ["M9", 29.045, 231.170], ["M9", 29.045, 233.010], ["M9", 29.045, 234.850], ["M9", 34.759, 225.650], ["M9", 34.759, 227.490], ["M9", 34.759, 229.330],  # B0_5
  ["M9", 57.616, 265.650], ["M9", 57.616, 267.490], ["M9", 57.616, 269.330], ["M9", 63.331, 260.130], ["M9", 63.331, 261.970], ["M9", 63.331, 263.810], ["M9", 63.331, 265.650], ["M9", 63.331, 267.490], ["M9", 63.331, 269.330], ["M9", 63.331, 271.170], ["M9", 63.331, 273.010], ["M9", 63.331, 274.850], ["M9", 69.045, 260.130], ["M9", 69.045, 261.970], ["M9", 69.045, 263.810], ["M9", 69.045, 265.650], ["M9", 69.045, 267.490], ["M9", 69.045, 269.330], ["M9", 69.045, 271.170], ["M9", 69.045, 273.010], ["M9", 69.045, 274.850], ["M9", 74.759, 265.650], ["M9", 74.759, 267.490], ["M9", 74.759, 269.330],  # B1_6
  ["M9", 17.616, 385.650], ["M9", 17.616, 387.490], ["M9", 17.616, 389.330], ["M9", 23.331, 380.130], ["M9", 23.331, 381.970], ["M9", 23.331, 383.810], ["M9", 23.331, 385.650], ["M9", 23.331, 387.490], ["M9", 23.331, 389.330], ["M9", 23.331, 391.170], ["M9", 23.331, 393.010], ["M9", 23.331, 394.850], ["M9", 29.045, 380.130], ["M9", 29.045, 381.970], ["M9", 29.045, 383.810], ["M9", 29.045, 385.650], ["M9", 29.045, 387.490], ["M9", 29.045, 389.330], ["M9", 29.045, 391.170], ["M9", 29.045, 393.010], ["M9", 29.045, 394.850], ["M9", 34.759, 385.650], ["M9", 34.759, 387.490], ["M9", 34.759, 389.330],  # B0_9
  ["M9", 57.616, 425.650], ["M9", 57.616, 427.490], ["M9", 57.616, 429.330], ["M9", 63.331, 420.130], ["M9", 63.331, 421.970], ["M9", 63.331, 423.810], ["M9", 63.331, 425.650], ["M9", 63.331, 427.490], ["M9", 63.331, 429.330], ["M9", 63.331, 431.170], ["M9", 63.331, 433.010], ["M9", 63.331, 434.850], ["M9", 69.045, 420.130], ["M9", 69.045, 421.970], ["M9", 69.045, 423.810], ["M9", 69.045, 425.650], ["M9", 69.045, 427.490], ["M9", 69.045, 429.330], ["M9", 69.045, 431.170], ["M9", 69.045, 433.010], ["M9", 69.045, 434.850], ["M9", 74.759, 425.650], ["M9", 74.759, 427.490], ["M9", 74.759, 429.330],  # B1_10
  ["M9", 17.616, 545.650], ["M9", 17.616, 547.490], ["M9", 17.616, 549.330], ["M9", 23.331, 540.130], ["M9", 23.331, 541.970], ["M9", 23.331, 543.810], ["M9", 23.331, 545.650], ["M9", 23.331, 547.490], ["M9", 23.331, 549.330], ["M9", 23.331, 551.170], ["M9", 23.331, 553.010], ["M9", 23.331, 554.850], ["M9", 29.045, 540.130], ["M9", 29.045, 541.970], ["M9", 29.045, 543.810], ["M9", 29.045, 545.650], ["M9", 29.045, 547.490], ["M9", 29.045, 549.330], ["M9", 29.045, 551.170], ["M9", 29.045, 553.010], ["M9", 29.045, 554.850], ["M9", 34.759, 545.650], ["M9", 34.759, 547.490], ["M9", 34.759, 549.330],  # B0_13
  ["M9", 57.616, 585.650], ["M9", 57.616, 587.490], ["M9", 57.616, 589.330], ["M9", 63.331, 580.130], ["M9", 63.331, 581.970], ["M9", 63.331, 583.810], ["M9", 63.331, 585.650], ["M9", 63.331, 587.490], ["M9", 63.331, 589.330], ["M9", 63.331, 591.170], ["M9", 63.331, 593.010], ["M9", 63.331, 594.850], ["M9", 69.045, 580.130], ["M9", 69.045, 581.970], ["M9", 69.045, 583.810], ["M9", 69.045, 585.650], ["M9", 69.045, 587.490], ["M9", 69.045, 589.330], ["M9", 69.045, 591.170], ["M9", 69.045, 593.010], ["M9", 69.045, 594.850], ["M9", 74.759, 585.650], ["M9", 74.759, 587.490], ["M9", 74.759, 589.330],  # B1_14
]
sources.VSS = [
  ["M9", 26.188, 20.130], ["M9", 26.188, 21.970], ["M9", 26.188, 23.810], ["M9", 26.188, 25.650], ["M9", 26.188, 27.490], ["M9", 26.188, 29.330], ["M9", 26.188, 31.170], ["M9", 26.188, 33.010], ["M9", 26.188, 34.850],  # B0_0
  ["M9", 66.188, 60.130], ["M9", 66.188, 61.970], ["M9", 66.188, 63.810], ["M9", 66.188, 65.650], ["M9", 66.188, 67.490], ["M9", 66.188, 69.330], ["M9", 66.188, 71.170], ["M9", 66.188, 73.010], ["M9", 66.188, 74.850],  # B1_1
  ["M9", 26.188, 100.130], ["M9", 26.188, 101.970], ["M9", 26.188, 103.810], ["M9", 26.188, 105.650], ["M9", 26.188, 107.490], ["M9", 26.188, 109.330], ["M9", 26.188, 111.170], ["M9", 26.188, 113.010], ["M9", 26.188, 114.850],  # B0_2
  ["M9", 66.188, 140.130], ["M9", 66.188, 141.970], ["M9", 66.188, 143.810], ["M9", 66.188, 145.650], ["M9", 66.188, 147.490], ["M9", 66.188, 149.330], ["M9", 66.188, 151.170], ["M9", 66.188, 153.010], ["M9", 66.188, 154.850],  # B1_3
  ["M9", 26.188, 180.130], ["M9", 26.188, 181.970], ["M9", 26.188, 183.810], ["M9", 26.188, 185.650], ["M9", 26.188, 187.490], ["M9", 26.188, 189.330], ["M9", 26.188, 191.170], ["M9", 26.188, 193.010], ["M9", 26.188, 194.850],  # B0_4
  ["M9", 66.188, 220.130], ["M9", 66.188, 221.970], ["M9", 66.188, 223.810], ["M9", 66.188, 225.650], ["M9", 66.188, 227.490], ["M9", 66.188, 229.330], ["M9", 66.188, 231.170], ["M9", 66.188, 233.010], ["M9", 66.188, 234.850],  # B1_5
  ["M9", 26.188, 260.130], ["M9", 26.188, 261.970], ["M9", 26.188, 263.810], ["M9", 26.188, 265.650], ["M9", 26.188, 267.490], ["M9", 26.188, 269.330], ["M9", 26.188, 271.170], ["M9", 26.188, 273.010], ["M9", 26.188, 274.850],  # B0_6
  ["M9", 66.188, 300.130], ["M9", 66.188, 301.970], ["M9", 66.188, 303.810], ["M9", 66.188, 305.650], ["M9", 66.188, 307.490], ["M9", 66.188, 309.330], ["M9", 66.188, 311.170], ["M9", 66.188, 313.010], ["M9", 66.188, 314.850],  # B1_7
  ["M9", 26.188, 340.130], ["M9", 26.188, 341.970], ["M9", 26.188, 343.810], ["M9", 26.188, 345.650], ["M9", 26.188, 347.490], ["M9", 26.188, 349.330], ["M9", 26.188, 351.170], ["M9", 26.188, 353.010], ["M9", 26.188, 354.850],  # B0_8
  ["M9", 66.188, 380.130], ["M9", 66.188, 381.970], ["M9", 66.188, 383.810], ["M9", 66.188, 385.650], ["M9", 66.188, 387.490], ["M9", 66.188, 389.330], ["M9", 66.188, 391.170], ["M9", 66.188, 393.010], ["M9", 66.188, 394.850],  # B1_9
  ["M9", 26.188, 420.130], ["M9", 26.188, 421.970], ["M9", 26.188, 423.810], ["M9", 26.188, 425.650], ["M9", 26.188, 427.490], ["M9", 26.188, 429.330], ["M9", 26.188, 431.170], ["M9", 26.188, 433.010], ["M9", 26.188, 434.850],  # B0_10
  ["M9", 66.188, 460.130], ["M9", 66.188, 461.970], ["M9", 66.188, 463.810], ["M9", 66.188, 465.650], ["M9", 66.188, 467.490], ["M9", 66.188, 469.330], ["M9", 66.188, 471.170], ["M9", 66.188, 473.010], ["M9", 66.188, 474.850],  # B1_11
  ["M9", 26.188, 500.130], ["M9", 26.188, 501.970], ["M9", 26.188, 503.810], ["M9", 26.188, 505.650], ["M9", 26.188, 507.490], ["M9", 26.188, 509.330], ["M9", 26.188, 511.170], ["M9", 26.188, 513.010], ["M9", 26.188, 514.850],  # B0_12
  ["M9", 66.188, 540.130], ["M9", 66.188, 541.970], ["M9", 66.188, 543.810], ["M9", 66.188, 545.650], ["M9", 66.188, 547.490], ["M9", 66.188, 549.330], ["M9", 66.188, 551.170], ["M9", 66.188, 553.010], ["M9", 66.188, 554.850],  # B1_13
  ["M9", 26.188, 580.130], ["M9", 26.188, 581.970], ["M9", 26.188, 583.810], ["M9", 26.188, 585.650], ["M9", 26.188, 587.490], ["M9", 26.188, 589.330], ["M9", 26.188, 591.170], ["M9", 26.188, 593.010], ["M9", 26.188, 594.850],  # B0_14
  ["M9", 66.188, 620.130], ["M9", 66.188, 621.970], ["M9", 66.188, 623.810], ["M9", 66.188, 625.650], ["M9", 66.188, 627.490], ["M9", 66.188, 629.330], ["M9", 66.188, 631.170], ["M9", 66.188, 633.010], ["M9", 66.188, 634.850],  # B1_15
  ["M9", 26.188, 660.130], ["M9", 26.188, 661.970], ["M9", 26.188, 663.810], ["M9", 26.188, 665.650], ["M9", 26.188, 667.490], ["M9", 26.188, 669.330], ["M9", 26.188, 671.170], ["M9", 26.188, 673.010], ["M9", 26.188, 674.850],  # B0_16
]
