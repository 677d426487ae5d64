# Worst path of each class of one level, in one mode at one corner, on the
# final database and its extracted wires: the tile's classes of its
# placement report, or the slice's interfaces, the slice timed with the
# tile's Liberty view at that corner. One corner a session, as sign-off
# times them.
#
# Environment: CLASS_LEVEL (tile or slice), CLASS_ODB, CLASS_SPEF, CLASS_SDC,
# CLASS_CORNER (SS, TT or FF), CLASS_VT (thresholds, e.g. "RVT LVT SLVT"),
# CLASS_TILE_LIB (slice only), CLASS_OUT (report file).
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
set corner $::env(CLASS_CORNER)
foreach vt $::env(CLASS_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $libs] == 0} {
      error "no $group $vt library at $corner"
    }
    foreach lib $libs {
      read_liberty $lib
    }
  }
}
if {$::env(CLASS_LEVEL) eq "slice"} {
  read_liberty $::env(CLASS_TILE_LIB)
}
read_db $::env(CLASS_ODB)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $::env(CLASS_OUT) w]
puts $out "# $::env(CLASS_LEVEL), [file tail $::env(CLASS_SDC)], $corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
puts $out "# [file normalize $::env(CLASS_ODB)], [file tail $::env(CLASS_SPEF)]"
puts $out [format "%-26s %9s  %s" class slack_ps "worst path"]
set count 0
proc report_class {label args} {
  global out delay count
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $out [format "%-26s %9s" $label "no path"]
    return
  }
  set path [lindex $paths 0]
  puts $out [format "%-26s %9.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr count
}

if {$::env(CLASS_LEVEL) eq "tile"} {
  report_class "register to register" -from [all_registers] -to [all_registers]
  report_class "column inputs" -from [get_ports {n_in_* n_seg_in* s_in_* s_seg_in* chain_in_* resp_in_* tile_id*}]
  report_class "side inputs" -from [get_ports {w_in_* w_seg_in* e_in_* e_seg_in*}]
  report_class "column outputs" -to [get_ports {n_out_* n_seg_out* s_out_* s_seg_out* chain_out_* resp_out_*}]
  report_class "side outputs" -to [get_ports {w_out_* w_seg_out* e_out_* e_seg_out*}]
  report_class "scan pins in" -from [get_ports scan_in*]
  report_class "scan pins out" -to [get_ports scan_out*]
  report_class "clamp enables" -from [get_cells u_slot_seq/clamp_open*]
  report_class "XB clock enable" -from [get_cells u_slot_seq/xb_clock_on*]
  report_class "slot count" -from [get_ports chain_in_count*]
} else {
  report_class "west ports to tiles" -from [get_ports {w_in_* w_seg_in*}]
  report_class "east ports to tiles" -from [get_ports {e_in_* e_seg_in*}]
  report_class "tiles to west ports" -to [get_ports {w_out_* w_seg_out*}]
  report_class "tiles to east ports" -to [get_ports {e_out_* e_seg_out*}]
  report_class "tile to tile above" -through [get_pins u_tile*/n_*out*] -to [get_pins u_tile*/s_*in*]
  report_class "tile to tile below" -through [get_pins u_tile*/s_*out*] -to [get_pins u_tile*/n_*in*]
  report_class "control chain" -to [get_pins u_tile*/chain_in*]
  report_class "response chain" -to [get_pins u_tile*/resp_in*]
  report_class "south end to tile 0" -to [get_pins u_tile0/s_*]
  report_class "tile 0 to south end" -through [get_pins u_tile0/s_*out*]
  report_class "north end to tile 7" -to [get_pins u_tile7/n_*]
  report_class "tile 7 to north end" -through [get_pins u_tile7/n_*out*]
  report_class "column-end ports in" -from [get_ports {n_in* n_seg_in* s_in* s_seg_in*}]
  report_class "column-end ports out" -to [get_ports {n_out* n_seg_out* s_out* s_seg_out*}]
  report_class "scan pins in" -from [get_ports scan_in*]
  report_class "scan pins out" -to [get_ports scan_out*]
  report_class "APB in" -from [get_ports {psel penable pwrite paddr* pwdata*}]
  report_class "APB out" -to [get_ports {prdata* pready pslverr}]
  report_class "slot_sync" -from [get_ports slot_sync]
  report_class "slice registers" -from [all_registers] -to [all_registers]
}
puts $out [format "# worst setup %.1f ps, hold %.1f ps over the mode" \
  [worst_slack -max] [worst_slack -min]]
close $out
puts [exec cat $::env(CLASS_OUT)]
if {$count == 0} {
  error "no class has a path"
}
