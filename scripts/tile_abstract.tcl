set platform_dir $::env(PLATFORM_DIR)
set corner $::env(TILE_VIEW_CORNER)
set view_dir $::env(TILE_VIEW_DIR)
source $platform_dir/liberty_suppressions.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TILE_VIEW_VT) {
  set tag [string range $vt 0 end-2]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# one corner in this session, so each view keeps its own clock-to-output
foreach vt $::env(TILE_VIEW_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_db $::env(TILE_VIEW_ODB)

# the tile's constraints without set_driving_cell, which write_timing_model
# would count into every arc of the view
set source [open $::env(TILE_VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set filtered [open $view_dir/eland_tile_views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $filtered $line
  }
}
close $filtered

# what the database holds: placed cells, a clock tree, routed wires
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
set tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Routed wires are extracted; placed cells get estimates, with clock wires
# on M5 as the tile's flow sets them.
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$placed} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# With the tree built, the port budgets count from the mean arrival at the
# registers. scan_en and test_mode are left free, so that the view keeps
# the scan arcs for the slice's shift mode.
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $view_dir/eland_tile_views.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# Without a clock tree the view is written for an ideal clock. Its
# clock_tree_path would still be the delay through the unbuffered clock
# gates, several nanoseconds, which the slice then takes off every
# clock-to-output arc, so it is set to zero below.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
set view $view_dir/eland_tile_$corner.lib
write_timing_model -library_name eland_tile_$corner -cell_name eland_tile $view
if {!$tree_built} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
  set count [regsub -all $pattern $text {\10.0\20.0} text]
  if {$count != 2} {
    utl::error FLW 20 "expected two clock_tree_path groups in the view, found $count"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if {$::env(TILE_VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEW_LEF)
}
puts "tile views from [file tail $::env(TILE_VIEW_ODB)], placed cells: $placed, clock tree: $tree_built, routed: $routed"
