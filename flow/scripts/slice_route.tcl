source $::env(SLICE_SCRIPTS)/slice_backend.tcl
load_stage 4_cts.odb
set block [ord::get_db_block]

# Signals route on M2 to M7 and reach M1 pins by via; M8 and M9 carry only
# the grid. Clock nets and the signal nets that pass a tile take M6 and M7,
# because over the tiles only M7 is free. The platform's adjustment of a
# quarter of each layer's tracks is kept. The first global route runs
# before the constraints are read: with the clocks known, the router routed
# the clock nets first and held them, left the trunk over an M7 strap, and
# did not converge in 120 iterations; without them it converged in ten.
puts "signal nets that pass a tile: [mark_column_nets]"
set_global_routing_layer_adjustment $::env(SLICE_SIGNAL_LAYERS) 0.25

# The clock trunk runs up the west side channel. Without this, the global
# router took it on M5, at 19 ohm/um against M7's 12.5, which cost about 40
# ps of insertion. M3 and M5 are all but closed along the side channel,
# where nothing else runs far vertically, so the trunk takes M7.
set core [$block getCoreArea]
set trunk_strip [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [[[lindex [tile_instances] 0] getBBox] xMin]] [ord::dbu_to_microns [$core yMax]]]
foreach layer {M3 M5} {
  set_global_routing_region_adjustment $trunk_strip -layer $layer -adjustment 0.99
}
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# repair with wires from the global route, at both corners
read_built_sdc global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 60
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Repair resizes port buffers, which the floorplan left firm side by side in
# the channels: they are legalised with the rest and then held again.
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
global_connect
puts "signal nets that pass a tile: [mark_column_nets]"
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
stage_summary 5_1_grt $reports/5_1_grt_summary.txt
clock_report $reports/5_1_grt_clock_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/5_1_grt_timing.rpt
write_db $results/5_1_grt.odb

# Detailed routing starts only near timing closure: a setup miss beyond the
# floor stops the flow here, with the global route saved above.
set floor $::env(SLICE_ROUTE_WNS_FLOOR)
if {[worst_slack -max -scene slow] < $floor} {
  utl::error FLW 60 [format "setup WNS %.1f ps at global route is below %.1f ps: detailed routing not started" \
    [worst_slack -max -scene slow] $floor]
}

detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $results/5_route_maze.log -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check is run for the
# record and repair has nothing to act on.
check_antennas -report_file $reports/5_route_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 61 "the design has unrouted nets"
}

write_db $results/5_route.odb
