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
# Spare islands. Each end region gets four across its middle, with their
# flops on clk, and in the south, where the APB logic sits, every other one
# on pclk. Each side channel gets one beside the middle of each tile, with no
# flop, because the channels hold port buffers and no register.
source $::env(SLICE_SCRIPTS)/spares.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set tiles [tile_instances]
set clock [[$block findBTerm clk] getNet]
set apb_clock [[$block findBTerm pclk] getNet]
set south_top [[[lindex $tiles 0] getBBox] yMin]
set north_bottom [[[lindex $tiles end] getBBox] yMax]
set width [expr {[$core xMax] - [$core xMin]}]
foreach region {south north} low [list [$core yMin] $north_bottom] high [list $south_top [$core yMax]] {
  for {set index 0} {$index < 4} {incr index} {
    set x [expr {[$core xMin] + (2 * $index + 1) * $width / 8}]
    set y [expr {($low + $high) / 2}]
    set island_clock [expr {$region eq "south" && $index % 2 ? $apb_clock : $clock}]
    add_spare_island spare_[string index $region 0]$index $x $y $primary_tag NULL $island_clock 1 VDD
  }
}
set index 0
foreach tile $tiles {
  set box [$tile getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  add_spare_island spare_w$index [expr {([$core xMin] + [$box xMin]) / 2}] $y $primary_tag NULL $clock 0 VDD
  add_spare_island spare_e$index [expr {([$box xMax] + [$core xMax]) / 2}] $y $primary_tag NULL $clock 0 VDD
  incr index
}
puts "spare cells: [llength [spare_insts]]"
global_connect

estimate_parasitics -placement
set fp [open $reports/3_2_global_place.rpt w]
puts $fp "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
close $fp

write_db $results/3_2_global_place.odb
