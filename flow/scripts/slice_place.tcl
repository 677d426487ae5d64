source $::env(SLICE_SCRIPTS)/slice_setup.tcl

read_db $results/3_3_scan_stitch.odb
read_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_CLOCK_LAYERS)

# shift paths are repaired too, so scan_en and test_mode are left free
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set slack_global_place [sta::worst_slack_cmd max]

repair_design
estimate_parasitics -placement
set slack_repair_design [sta::worst_slack_cmd max]

# repair_design strings buffers along the wide FIFO write enables of the
# column-end units; setup repair turns the critical ones into trees
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
source $::env(SLICE_SCRIPTS)/spares.tcl
spare_report $reports/3_place_spares.rpt {apply {{inst} {return VDD}}}
estimate_parasitics -placement

# timing at SS, with the tiles by their view
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/3_place_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/3_place_hold.rpt
check_setup -verbose > $reports/3_place_check_setup.rpt

# worst path of each interface of the column
proc report_interface {channel label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $channel [format "%-24s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts $channel [format "%-24s %8.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set fp [open $reports/3_place_interfaces.rpt w]
puts $fp "interface                slack_ps  worst path"
report_interface $fp "west ports to tiles" -from [get_ports {w_in_* w_seg_in*}]
report_interface $fp "east ports to tiles" -from [get_ports {e_in_* e_seg_in*}]
report_interface $fp "tiles to west ports" -to [get_ports {w_out_* w_seg_out*}]
report_interface $fp "tiles to east ports" -to [get_ports {e_out_* e_seg_out*}]
report_interface $fp "tile to tile above" -through [get_pins u_tile*/n_*out*] -to [get_pins u_tile*/s_*in*]
report_interface $fp "tile to tile below" -through [get_pins u_tile*/s_*out*] -to [get_pins u_tile*/n_*in*]
report_interface $fp "control chain" -to [get_pins u_tile*/chain_in*]
report_interface $fp "response chain" -to [get_pins u_tile*/resp_in*]
report_interface $fp "south end to tile 0" -to [get_pins u_tile0/s_*]
report_interface $fp "tile 0 to south end" -through [get_pins u_tile0/s_*out*]
report_interface $fp "north end to tile 7" -to [get_pins u_tile7/n_*]
report_interface $fp "tile 7 to north end" -through [get_pins u_tile7/n_*out*]
report_interface $fp "column-end ports in" -from [get_ports {n_in* n_seg_in* s_in* s_seg_in*}]
report_interface $fp "column-end ports out" -to [get_ports {n_out* n_seg_out* s_out* s_seg_out*}]
report_interface $fp "APB in" -from [get_ports {psel penable pwrite paddr* pwdata*}]
report_interface $fp "APB out" -to [get_ports {prdata* pready pslverr}]
report_interface $fp "slot_sync" -from [get_ports slot_sync]
report_interface $fp "clk to pclk" -from [get_clocks clk] -to [get_clocks pclk]
report_interface $fp "pclk to clk" -from [get_clocks pclk] -to [get_clocks clk]
close $fp

# summary; own cells leave out the tiles, taps and end caps
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set fp [open $reports/3_place_summary.rpt w]
puts $fp "wns_global_place_ps [sta::format_time $slack_global_place 1]"
puts $fp "wns_repair_design_ps [sta::format_time $slack_repair_design 1]"
puts $fp "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $fp "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $fp "setup_violations [sta::endpoint_violation_count max]"
puts $fp "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $fp "own_cells $cells"
puts $fp [format "own_cell_area_um2 %.1f" $area]
close $fp

write_db $results/3_place.odb
write_def $results/3_place.def
