set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
source $platform_dir/liberty_suppressions.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VIEW_VT) {
  set tag [string range $vt 0 end-2]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(VIEW_TILE_LEF)

# one corner in this session, so the view keeps its own clock-to-output
foreach vt $::env(VIEW_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $::env(VIEW_TILE_LIB)
read_db $::env(VIEW_ODB)

# extract_parasitics only fills the database: the timer sees the wires once
# the SPEF is read back
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/eland_rt_$corner.spef
read_spef $view_dir/eland_rt_$corner.spef

# the slice's constraints without set_driving_cell, which write_timing_model
# would count into every arc of the view
set source [open $::env(VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $view_dir/eland_rt_views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered

# Port budgets count from the mean clock arrival of the built tree. scan_en
# and test_mode stay free, so that the view keeps the scan arcs.
set ::clock_tree_built 1
read_sdc $view_dir/eland_rt_views.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name eland_rt_$corner -cell_name eland_rt $view_dir/eland_rt_$corner.lib
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "slice views at $corner from [file tail $::env(VIEW_ODB)]"
