source [file dirname [info script]]/tile_load.tcl
load_stage 3_1_scan.odb

# The flow leaves scan_en and test_mode free, so that their nets are buffered
# and shift paths are repaired; sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# a buffer at every port, so that no pin drives a long wire
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
puts "buffers joined to the fence: [join_fence_group]"
puts "wrapper cells restored: [restore_wrapper_cells]"
global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"

write_db $results/3_2_global_place.odb
