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
# on M5 as the tile's flow sets them. extract_parasitics only fills the
# database, and the timer sees the wires once the SPEF is read back. Without
# it the view carries no wire delay at all.
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $view_dir/eland_tile_$corner.spef
  write_spef $spef
  read_spef $spef
} elseif {$placed} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# every driver with a load annotated
if {$routed || $placed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] "\n"]
  set unannotated {}
  set listing 0
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set listing 2
    } elseif {$listing && [string trim $line] ne ""} {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      if {$listing == 2 || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
        lappend unannotated $name
      }
    }
  }
  if {[llength $unannotated] > 0} {
    utl::error FLW 21 "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 3]"
  }
}

# With the tree built, the port budgets count from the mean arrival at the
# registers. scan_en and test_mode are left free, so that the view keeps
# the scan arcs for the slice's shift mode.
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $view_dir/eland_tile_views.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# The pins see the slew of the slice's drivers in place of an ideal edge,
# which took 7 ps off the clock tree path at SS.
set_input_transition $::env(TILE_VIEW_INPUT_SLEW) [all_inputs]
set_input_transition $::env(TILE_VIEW_CLOCK_SLEW) [get_ports clk]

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

# write_timing_model leaves out derates and uncertainty, and it builds each
# clock-to-output table from the output driver's cell table, which missed
# the timer by up to 28 ps at SS (w_seg_out[19]). The slice derates the
# delay arcs of the view, but neither its checks nor its clock tree path.
# The timer therefore fills the view: clock tree path, setup and hold with
# the tile's derates, clock-to-output without them.
if {$routed || $placed} {
  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set loads {}
  foreach line $lines {
    if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set loads [split [string map {" " ""} $numbers] ,]
      break
    }
  }
  set timed [dict create]

  # earliest and latest register, and the mean midway between early and late
  if {$tree_built} {
    set registers 0
    set sum 0.0
    foreach pin [all_registers -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late] || [string match -nocase *inf* $late]} {
        continue
      }
      foreach edge {rise fall} {
        set edge_time [sta::time_sta_ui [[sta::find_clock clk] time $edge]]
        set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
        set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
        if {![dict exists $timed min_clock_tree_path,clk,$edge] || $early < [dict get $timed min_clock_tree_path,clk,$edge]} {
          dict set timed min_clock_tree_path,clk,$edge $early
        }
        if {![dict exists $timed max_clock_tree_path,clk,$edge] || $late > [dict get $timed max_clock_tree_path,clk,$edge]} {
          dict set timed max_clock_tree_path,clk,$edge $late
        }
      }
      set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      incr registers
    }
  }

  # Setup and hold from each input's slack with an input delay of 0. The
  # outputs are cut off by a false path, because unset_output_delay leaves
  # the delays that count from a reference pin.
  set period [get_property [get_clocks clk] period]
  set_clock_uncertainty 0 [all_clocks]
  set_false_path -to [all_outputs]
  unset_input_delay [all_inputs -no_clocks]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {[string is double -strict $setup] && ![string match -nocase *inf* $setup]} {
        dict set timed setup_rising,$name,$edge [expr {$period - $setup}]
      }
      if {[string is double -strict $hold] && ![string match -nocase *inf* $hold]} {
        dict set timed hold_rising,$name,$edge [expr {-$hold}]
      }
    }
  }

  # Clock-to-output one load at a time. The parasitics are read again after
  # each set_load, because the timer keeps each net's reduced model from the
  # load it first saw.
  unset_path_exceptions -to [all_outputs]
  unset_input_delay [all_inputs -no_clocks]
  unset_timing_derate
  foreach load $loads {
    set_load $load [all_outputs]
    if {$routed} {
      read_spef $spef
    } else {
      estimate_parasitics -placement
    }
    foreach port [all_outputs] {
      set pin [sta::get_port_pin_error pin [get_full_name $port]]
      foreach edge {rise fall} {
        dict lappend timed rising_edge,[get_full_name $port],$edge [get_property $pin arrival_max_$edge]
      }
    }
  }

  set cell_pin ""
  set type ""
  set edge ""
  set replaced 0
  set rewritten {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> cell_pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table]} {
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {[string match *transition $table] || ![regexp {^(cell|rise|fall)_} $table]} {
        set edge ""
      }
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers] && $type eq "rising_edge" && $edge ne ""
        && [split [string map {" " ""} $numbers] ,] ne $loads} {
      utl::error FLW 22 "clock-to-output table of $cell_pin on other loads than $loads"
    } elseif {[regexp {^(\s*values\(")[^"]+("\);.*)$} $line -> head tail] && $edge ne ""
        && $type in {min_clock_tree_path max_clock_tree_path setup_rising hold_rising rising_edge}} {
      if {![dict exists $timed $type,$cell_pin,$edge]} {
        if {$type in {min_clock_tree_path max_clock_tree_path}} {
          lappend rewritten $line
          continue
        }
        utl::error FLW 23 "no $type arc of $cell_pin ($edge) in the timer"
      }
      set values [dict get $timed $type,$cell_pin,$edge]
      foreach value $values {
        if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
          utl::error FLW 24 "no timed $type arc of $cell_pin ($edge)"
        }
      }
      set line $head[join [lmap value $values {format %.5f $value}] ,]$tail
      incr replaced
    }
    lappend rewritten $line
  }
  set file [open $view w]
  puts -nonewline $file [join $rewritten "\n"]
  close $file
  puts "view tables from the timer: $replaced"
}
if {$routed} {
  file delete $spef
}

if {$::env(TILE_VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEW_LEF)
}

# The mean goes beside the view, since Liberty has no place for it: the
# slice's ECO aims its end regions at the tiles' mean register, which lies
# up to 6 ps from the midway between earliest and latest.
set clock_file [open $view_dir/eland_tile_$corner.clock w]
if {$tree_built && ($routed || $placed)} {
  puts [format "tile insertion %s: earliest %.1f ps, latest %.1f ps, mean %.1f ps over %d registers, with derates; clk slew %s ps" \
    $corner [dict get $timed min_clock_tree_path,clk,rise] [dict get $timed max_clock_tree_path,clk,rise] \
    [expr {$sum / $registers}] $registers $::env(TILE_VIEW_CLOCK_SLEW)]
  puts $clock_file [format "mean_register_clock_ps %.2f registers %d" [expr {$sum / $registers}] $registers]
} else {
  puts $clock_file "mean_register_clock_ps none"
}
close $clock_file
puts "tile views from [file tail $::env(TILE_VIEW_ODB)], placed cells: $placed, clock tree: $tree_built, routed: $routed"
