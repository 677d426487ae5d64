name,figure,value
eland_rt,bench_slice_bits_per_cycle,4096
eland_rt,bench_workload_end_ns,14684
eland_rt,bench_workload_start_ns,12796
eland_rt,cell_area_um2,2384.27
eland_rt,core_area_um2,63600.3
eland_rt,die_area_um2,64474.6
eland_rt,excepted_endpoints,544
eland_rt,exceptions,30
eland_rt,hold_slack_ns,0.003717
eland_rt,max_delays_ns,0.943
eland_rt,period_ns,0.943
eland_rt,power_mw,164.145
eland_rt,setup_slack_ns,0.012255
eland_rt,synth_cells,8607
eland_rt,timed_endpoints,46405
eland_rt,wire_length_um,120795
eland_rt_g2,bench_slice_bits_per_cycle,4096
eland_rt_g2,bench_workload_end_ns,14364
eland_rt_g2,bench_workload_start_ns,12696
eland_rt_g2,cell_area_um2,2299.38
eland_rt_g2,core_area_um2,64123.2
eland_rt_g2,die_area_um2,65001.5
eland_rt_g2,excepted_endpoints,544
eland_rt_g2,exceptions,30
eland_rt_g2,hold_slack_ns,0.002411
eland_rt_g2,max_delays_ns,0.833
eland_rt_g2,period_ns,0.833
eland_rt_g2,power_mw,196.015
eland_rt_g2,setup_slack_ns,0.006012
eland_rt_g2,synth_cells,8607
eland_rt_g2,timed_endpoints,46405
eland_rt_g2,wire_length_um,119535
eland_tile,bench_tile_bits_per_cycle,512
eland_tile,bench_tile_crossing_cycles,3
eland_tile,bench_workload_end_ns,3086
eland_tile,bench_workload_start_ns,257
eland_tile,cell_area_um2,3420.83
eland_tile,core_area_um2,6063.41
eland_tile,die_area_um2,6404.47
eland_tile,excepted_endpoints,0
eland_tile,exceptions,8
eland_tile,hold_slack_ns,0.008673
eland_tile,period_ns,0.943
eland_tile,power_mw,18.3118
eland_tile,setup_slack_ns,0.006124
eland_tile,synth_cells,21861
eland_tile,timed_endpoints,20928
eland_tile,wire_length_um,207310
eland_tile_g2,bench_tile_bits_per_cycle,512
eland_tile_g2,bench_tile_crossing_cycles,3
eland_tile_g2,bench_workload_end_ns,2726
eland_tile_g2,bench_workload_start_ns,227
eland_tile_g2,cell_area_um2,3463.89
eland_tile_g2,core_area_um2,6130.89
eland_tile_g2,die_area_um2,6473.81
eland_tile_g2,excepted_endpoints,0
eland_tile_g2,exceptions,8
eland_tile_g2,hold_slack_ns,0.008574
eland_tile_g2,period_ns,0.833
eland_tile_g2,power_mw,22.0735
eland_tile_g2,setup_slack_ns,0.00722
eland_tile_g2,synth_cells,21861
eland_tile_g2,timed_endpoints,20940
eland_tile_g2,wire_length_um,208780
