source [file dirname [info script]]/tile_load.tcl
load_stage 3_2_global_place.odb
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
puts "wrapper cells restored: [restore_wrapper_cells]"
puts "buffers joined to the fence: [join_fence_group]"

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"
check_placement -verbose

source [file dirname [info script]]/spares.tcl
set fence_group [[ord::get_db_block] findGroup XB]
spare_report $reports/3_place_spares.rpt {apply {{inst} {
  expr {[$inst getGroup] eq $::fence_group ? "VDD_XB" : "VDD"}
}}}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/3_place.odb
