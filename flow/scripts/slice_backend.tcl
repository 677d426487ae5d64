source $::env(SLICE_SCRIPTS)/slice_setup.tcl
source /opt/signoff/sdc.tcl

proc load_stage {odb} {
  global results platform_dir dont_use_cells
  read_db $results/$odb
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $::env(SLICE_SIGNAL_LAYERS) -clock $::env(SLICE_CLOCK_LAYERS)
  set_dont_use $dont_use_cells
}

# Signal nets that run past a tile, from the channel below it to the one
# above (scan_en and test_mode on their way up the column), take the clock
# nets' layers. Over a tile only M7 is free, and the global router assigns
# layers by via count: it left such nets on M3 and M5 there and overflowed
# for 130 iterations without converging.
proc mark_column_nets {} {
  set block [ord::get_db_block]
  set boxes [lmap tile [tile_instances] {$tile getBBox}]
  set marked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $ys] < 4} {
      continue
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
      if {$low < [$box yMin] && $high > [$box yMax]} {
        $net setSigType CLOCK
        incr marked
        break
      }
    }
  }
  return $marked
}

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read after parasitics exist. The flow leaves scan_en
# and test_mode free, so that shift paths are repaired too. The trunk is
# most of the clock wire, so clock nets are estimated on M7.
proc read_built_sdc {parasitics} {
  set_wire_rc -clock -layer M7
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SLICE_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}

# pin-to-register insertion of the tile at each corner, from its views:
# the earliest and the latest register, derates included
proc tile_insertion {} {
  set found [dict create]
  foreach {corner view} [list slow $::env(TILE_LIB) fast $::env(TILE_LIB_FAST)] {
    set file [open $view]
    set text [read $file]
    close $file
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 50 "no ${side}_clock_tree_path in $view"
      }
      dict set found $corner $side $value
    }
  }
  return $found
}

# Arrival of clk at a pin, midway between early and late, in ps by corner
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    utl::error FLW 51 "clk does not reach $name"
  }
  return [dict map {corner seconds} [dict get $found clk] {expr {$seconds * 1e12}}]
}

# Register arrivals of the slice's own logic, midway between early and
# late, in ps, keyed by clock, region and corner
proc register_arrivals {} {
  set tiles [tile_instances]
  set middle [expr {([[[lindex $tiles 0] getBBox] yMin] + [[[lindex $tiles end] getBBox] yMax]) / 2}]
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set region [expr {[[$inst getBBox] yMin] < $middle ? "south" : "north"}]
      dict for {corner seconds} $corners {
        dict lappend found "$clock $region $corner" [expr {$seconds * 1e12}]
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The trunk at the tile pins, the tile registers behind them and the end
# regions' registers, at each corner. Tile registers span the pin arrival
# plus the view's insertion from the earliest to the latest register.
proc clock_report {file} {
  set insertion [tile_insertion]
  set registers [register_arrivals]
  set out [open $file w]
  puts $out [format "%-7s %-26s %6s %8s %8s %8s %8s" corner group count "min ps" "max ps" "mean ps" "spread"]
  foreach corner {slow fast} {
    set pins {}
    foreach tile [tile_instances] {
      lappend pins [dict get [pin_arrival [$tile getName]/clk] $corner]
    }
    set low [tcl::mathfunc::min {*}$pins]
    set high [tcl::mathfunc::max {*}$pins]
    puts $out [format "%-7s %-26s %6d %8.1f %8.1f %8.1f %8.1f" $corner "tile clock pins" 8 $low $high [mean $pins] [expr {$high - $low}]]
    set first [expr {$low + [dict get $insertion $corner min]}]
    set last [expr {$high + [dict get $insertion $corner max]}]
    puts $out [format "%-7s %-26s %6s %8.1f %8.1f %8.1f %8.1f" $corner "tile registers (view)" - $first $last \
      [expr {($first + $last) / 2}] [expr {$last - $first}]]
    set all_low $first
    set all_high $last
    foreach group {"clk south" "clk north" "pclk south"} {
      if {![dict exists $registers "$group $corner"]} {
        continue
      }
      set values [dict get $registers "$group $corner"]
      set group_low [tcl::mathfunc::min {*}$values]
      set group_high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-7s %-26s %6d %8.1f %8.1f %8.1f %8.1f" $corner "$group registers" [llength $values] \
        $group_low $group_high [mean $values] [expr {$group_high - $group_low}]]
      if {[string match clk* $group]} {
        set all_low [expr {min($all_low, $group_low)}]
        set all_high [expr {max($all_high, $group_high)}]
      }
    }
    puts $out [format "%-7s %-26s %6s %8.1f %8.1f %8s %8.1f" $corner "every clk register" - $all_low $all_high - [expr {$all_high - $all_low}]]
  }
  close $out
  puts [exec cat $file]
}

# Setup and hold at both corners, the slice's own cells and their area
proc stage_summary {stage file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "stage $stage"
  foreach corner {slow fast} {
    puts $out [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -scene $corner]]
    puts $out [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $out [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -scene $corner]]
    puts $out [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -scene $corner]]
  }
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts $out "own_cells $cells"
  puts $out [format "own_cell_area_um2 %.1f" $area]
  close $out
  puts [exec cat $file]
}
