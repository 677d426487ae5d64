source $::env(SLICE_SCRIPTS)/slice_setup.tcl

read_db $results/3_1_scan.odb
read_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# signals up to M7; M8 and M9 carry only the supplies
set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SLICE_SIGNAL_LAYERS) 0.25

# one tie cell beside each constant pin, so tile_id stays local to its tile
foreach {cell port} [list TIELOx1_ASAP7_75t_$primary_tag L TIEHIx1_ASAP7_75t_$primary_tag H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# The end regions are sized for about half their area. A bin density of 0.75
# keeps their logic out of the side channels, where a lower target pushes it.
global_placement -density $::env(SLICE_PLACE_DENSITY) -timing_driven -routability_driven -skip_io
estimate_parasitics -placement
set fp [open $reports/3_2_global_place.rpt w]
puts $fp "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
close $fp

write_db $results/3_2_global_place.odb
