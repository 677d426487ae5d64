name,figure,value
eland_tile,bench_tile_bits_per_cycle,512
eland_tile,bench_tile_crossing_cycles,3
eland_tile,cell_area_um2,3392.14
eland_tile,core_area_um2,6369.94
eland_tile,die_area_um2,6719.4
eland_tile,excepted_endpoints,0
eland_tile,exceptions,8
eland_tile,hold_slack_ns,0.008187
eland_tile,period_ns,0.943
eland_tile,power_mw,17.2953
eland_tile,setup_slack_ns,0.004618
eland_tile,synth_cells,21861
eland_tile,timed_endpoints,20934
eland_tile,wire_length_um,209050
