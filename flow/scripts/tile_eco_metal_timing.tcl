source [file dirname [info script]]/tile_backend.tcl
load_stage 6_eco.odb 0
set mode $::env(ECO_MODE)

# one mode a session, on the change's extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_eco.spef
}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc [file dirname $::env(TILE_SDC)]/eland_tile_$mode.sdc
set_propagated_clock [all_clocks]
stage_summary 6_eco_$mode $reports/6_eco_timing_$mode.txt
report_checks -path_delay max -scenes slow -through [get_nets eco_*] -digits 1 > $reports/6_eco_paths_$mode.rpt
report_checks -path_delay min -scenes fast -through [get_nets eco_*] -digits 1 >> $reports/6_eco_paths_$mode.rpt
