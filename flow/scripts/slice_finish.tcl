source $::env(SLICE_SCRIPTS)/slice_backend.tcl
load_stage $::env(SLICE_ROUTED).odb
set block [ord::get_db_block]

# every row filled, with fill of each threshold flavour in use
set fill {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string range $vt 0 end-2]
  lappend fill FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill
global_connect
check_placement -verbose
source $::env(SLICE_SCRIPTS)/spare_names.tcl
puts "spare tie nets renamed: [rename_spare_tie_nets]"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing on extracted wires at both corners, for the record; sign-off
# extracts again on its own
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
stage_summary 6_final $reports/6_final_summary.txt
clock_report $reports/6_final_clock_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_timing.rpt
