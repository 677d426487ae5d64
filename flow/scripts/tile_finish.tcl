source [file dirname [info script]]/tile_backend.tcl
load_stage $::env(TILE_ROUTED).odb 0
set block [ord::get_db_block]

# every row filled, each gap with the fill of its neighbours' threshold
# voltage, and the fence's fill on VDD_XB
set fill {}
foreach vt $::env(TILE_VT) {
  set tag [string range $vt 0 end-2]
  lappend fill FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill
global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"
puts "fence fill on VDD_XB: [connect_fill_supply]"
check_placement -verbose
check_clock_domains
source [file dirname [info script]]/spare_names.tcl
puts "spare tie nets renamed: [rename_spare_tie_nets]"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing on extracted wires at both corners, for the record; sign-off
# extracts again on its own
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
stage_summary 6_final $reports/6_final_summary.txt
clock_summary $reports/6_final_clock_tree.txt
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_timing.rpt
