source [file dirname [info script]]/tile_backend.tcl
load_stage 4_cts.odb 0
read_built_sdc placement
set block [ord::get_db_block]

# Signals route on M2 to M6 and reach M1 pins by via; the M6 supply straps
# are the tile's power pins. The platform's adjustment of a quarter of each
# layer's tracks is kept.
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# repair with wires from the global route, at both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0
puts "wrapper cells restored: [restore_wrapper_cells]"
puts "buffers joined to the fence: [join_fence_group]"
puts "cells moved out of the fence: [move_out_of_fence]"
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose
check_clock_domains

estimate_parasitics -global_routing
stage_summary 5_1_grt $reports/5_1_grt_summary.txt
write_db $results/5_1_grt.odb

# Detailed routing starts only near timing closure: a setup miss beyond the
# floor stops the flow here, with the global route saved above.
set floor [expr {[info exists ::env(TILE_ROUTE_WNS_FLOOR)] ? $::env(TILE_ROUTE_WNS_FLOOR) : -30.0}]
if {[worst_slack -max -scene slow] < $floor} {
  error [format "setup WNS %.1f ps at global route is below %.1f ps: detailed routing not started" \
    [worst_slack -max -scene slow] $floor]
}

detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $results/5_route_maze.log \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check is run for the
# record and repair has nothing to act on.
check_antennas -report_file $reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $results/5_route.odb
