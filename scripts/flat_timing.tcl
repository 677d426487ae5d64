set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set insertion_limit 595.0
set skew_limit 100.0
set trunk_budget 30.0
set end_budget 20.0

set failures {}
set not_done {}
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    lappend failures $message
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

proc finish {} {
  global failures not_done mode corner
  foreach item $not_done {
    puts "not done: $item"
  }
  if {[llength $failures] > 0} {
    puts "flat timing $mode $corner: FAIL ([llength $failures] failed)"
    exit 1
  }
  puts "flat timing $mode $corner: PASS"
  exit 0
}

# the platform's libraries of the corner, all three threshold voltages
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    set lib $::env(FLAT_LIB_DIR)/asap7sc7p5t_[format $family $vt $corner]
    if {![file exists $lib]} {
      check 0 "$lib exists"
      finish
    }
    lappend libs $lib
    read_liberty $lib
  }
}
puts "read [llength $libs] Liberty files for $corner"

# every driver with a load annotated; a dangling net has nothing to extract
proc loads_of {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net eq ""} {
    return -1
  }
  # a pin on no net (a spare's open output) has no load
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set section ""
  set loaded {}
  set dangling 0
  set parsed 0
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section whole
      incr parsed
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set section partial
      incr parsed
    } elseif {[string trim $line] ne "" && $section ne ""} {
      set name [string trim $line]
      if {$section eq "whole" && [loads_of $name] == 0} {
        incr dangling
      } else {
        lappend loaded "$name ($section)"
      }
    } elseif {[string trim $line] ne ""} {
      check 0 "parasitic annotation line parsed: $line"
    }
  }
  check [expr {$parsed == 2}] "parasitic annotation report read"
  check [expr {[llength $loaded] == 0}] \
    "every loaded driver annotated ([llength $loaded] not: [lrange $loaded 0 3]; $dangling without load)"
}

# The tile's Liberty view against the tile's own netlist and extraction, at
# this corner, with the view's slews at the pins: the clock tree path (pin to
# register, earliest and latest), and every setup, hold and clock-to-output
# arc. The slice derates the clock-to-output arcs alone, so those are timed
# without the tile's 5% derates and the rest with them.
if {$mode eq "tile_view"} {
  set view $::env(FLAT_TILE_VIEW)
  set clock_slew $::env(FLAT_VIEW_CLOCK_SLEW)
  set input_slew $::env(FLAT_VIEW_INPUT_SLEW)
  set tolerance 5.0
  set period $::env(FLAT_PERIOD)
  puts "tile view: corner $corner, view $view, tile $tile_netlist, $tile_spef, clk slew $clock_slew ps, input slew $input_slew ps"
  foreach file [list $view $tile_netlist $tile_spef] {
    if {$file eq "" || ![file exists $file]} {
      check 0 "$file exists"
      finish
    }
  }

  # arcs of the view by kind, pin and edge; a table keeps its load index
  set handle [open $view]
  set arcs [dict create]
  set cell_pin ""
  set type ""
  set table ""
  set index {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> cell_pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
      if {$table in {rise_constraint cell_rise}} {
        dict set arcs $type $cell_pin rise [list $index [split [string map {" " ""} $numbers] ,]]
      } elseif {$table in {fall_constraint cell_fall}} {
        dict set arcs $type $cell_pin fall [list $index [split [string map {" " ""} $numbers] ,]]
      }
    }
  }
  close $handle
  foreach type {min_clock_tree_path max_clock_tree_path setup_rising hold_rising rising_edge} {
    if {![dict exists $arcs $type]} {
      check 0 "$type arcs in the view"
      finish
    }
  }
  puts "view pins: [dict size [dict get $arcs setup_rising]] with setup, [dict size [dict get $arcs hold_rising]] with hold, [dict size [dict get $arcs rising_edge]] with clock-to-output arcs"

  read_verilog $tile_netlist
  link_design eland_tile
  read_spef $tile_spef
  check_annotation

  # outputs carry the load of the view's table column nearest the tile's
  # own 3 fF, at which clock-to-output is read
  set index [lindex [dict get $arcs rising_edge [lindex [dict keys [dict get $arcs rising_edge]] 0] rise] 0]
  set column 0
  for {set at 1} {$at < [llength $index]} {incr at} {
    if {abs([lindex $index $at] - 3.0) < abs([lindex $index $column] - 3.0)} {
      set column $at
    }
  }
  set load [lindex $index $column]

  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_transition $input_slew [all_inputs]
  set_input_transition $clock_slew [get_ports clk]
  set_load $load [all_outputs]
  foreach edge {early late} factor {0.95 1.05} {
    set_timing_derate -$edge $factor -cell_delay
    set_timing_derate -$edge $factor -net_delay
  }

  # insertion from the clk pin, earliest and latest register
  set early_min {}
  set late_max {}
  set sum 0.0
  set registers 0
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      continue
    }
    if {$early_min eq "" || $early < $early_min} {
      set early_min $early
    }
    if {$late_max eq "" || $late > $late_max} {
      set late_max $late
    }
    set sum [expr {$sum + ($early + $late) / 2}]
    incr registers
  }
  check [expr {$registers > 0}] "clock arrival at $registers tile registers"
  if {$registers > 0} {
    puts [format "tile insertion %s: earliest %.1f ps, latest %.1f ps, mean %.1f ps over %d registers" \
      $corner $early_min $late_max [expr {$sum / $registers}] $registers]
  }
  foreach {side measured} [list min $early_min max $late_max] {
    set value [lindex [dict get $arcs ${side}_clock_tree_path clk rise] 1 0]
    check [expr {[finite $measured] && abs($value - $measured) <= $tolerance}] \
      [format "view %s %s clock tree path %.1f ps, tile %.1f ps, within %.0f ps" $corner $side $value $measured $tolerance]
  }

  # the falling edge, from the clock's own fall
  set fall_time [sta::time_sta_ui [[sta::find_clock clk] time fall]]
  set early_fall {}
  set late_fall {}
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_fall]
    set late [get_property $pin arrival_max_fall]
    if {![finite $early] || ![finite $late]} {
      continue
    }
    if {$early_fall eq "" || $early - $fall_time < $early_fall} {
      set early_fall [expr {$early - $fall_time}]
    }
    if {$late_fall eq "" || $late - $fall_time > $late_fall} {
      set late_fall [expr {$late - $fall_time}]
    }
  }
  foreach {side measured} [list min $early_fall max $late_fall] {
    set value [lindex [dict get $arcs ${side}_clock_tree_path clk fall] 1 0]
    check [expr {[finite $measured] && abs($value - $measured) <= $tolerance}] \
      [format "view %s %s clock tree path, fall, %.1f ps, tile %.1f ps, within %.0f ps" $corner $side $value $measured $tolerance]
  }

  # Each arc from the port's slack with an input delay of 0: setup is the
  # period less the setup slack, hold the negated hold slack.
  proc input_arc {port type edge period} {
    if {$type eq "setup_rising"} {
      set slack [get_property $port slack_max_$edge]
      return [expr {[finite $slack] ? $period - $slack : ""}]
    }
    set slack [get_property $port slack_min_$edge]
    return [expr {[finite $slack] ? -$slack : ""}]
  }
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  foreach {type label} {setup_rising setup hold_rising hold} {
    set worst 0.0
    set worst_arc ""
    set compared 0
    set unmatched {}
    dict for {name edges} [dict get $arcs $type] {
      set port [get_ports -quiet $name]
      dict for {edge entry} $edges {
        set value [lindex $entry 1 0]
        if {$port eq ""} {
          lappend unmatched $name
          continue
        }
        set measured [input_arc $port $type $edge $period]
        if {![finite $measured]} {
          lappend unmatched "$name $edge"
          continue
        }
        incr compared
        set difference [expr {abs($value - $measured)}]
        if {$difference >= $worst} {
          set worst $difference
          set worst_arc [format "%s %s, view %.1f ps, tile %.1f ps" $name $edge $value $measured]
        }
      }
    }
    check [expr {[llength $unmatched] == 0}] "every $label arc of the view timed in the tile ([llength $unmatched] not: [lrange $unmatched 0 3])"
    check [expr {$compared > 0 && $worst <= $tolerance}] \
      [format "view %s %s arcs within %.0f ps over %d: worst %.1f ps at %s" $corner $label $tolerance $compared $worst $worst_arc]
  }

  # clock-to-output, with no input delay left to add paths
  unset_input_delay [all_inputs -no_clocks]
  unset_timing_derate
  set_output_delay 0 -clock clk [all_outputs]
  set worst 0.0
  set worst_arc ""
  set compared 0
  set unmatched {}
  dict for {name edges} [dict get $arcs rising_edge] {
    set port [get_ports -quiet $name]
    dict for {edge entry} $edges {
      lassign $entry table_index values
      if {$port eq "" || $table_index ne $index} {
        lappend unmatched "$name $edge"
        continue
      }
      set slack [get_property $port slack_max_$edge]
      if {![finite $slack]} {
        lappend unmatched "$name $edge"
        continue
      }
      set value [lindex $values $column]
      set measured [expr {$period - $slack}]
      incr compared
      set difference [expr {abs($value - $measured)}]
      if {$difference >= $worst} {
        set worst $difference
        set worst_arc [format "%s %s, view %.1f ps, tile %.1f ps" $name $edge $value $measured]
      }
    }
  }
  check [expr {[llength $unmatched] == 0}] "every clock-to-output arc of the view timed in the tile ([llength $unmatched] not: [lrange $unmatched 0 3])"
  check [expr {$compared > 0 && $worst <= $tolerance}] \
    [format "view %s clock-to-output arcs at %s fF within %.0f ps over %d: worst %.1f ps at %s" \
      $corner $load $tolerance $compared $worst $worst_arc]
  finish
}

set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
puts "flat timing: mode $mode, corner $corner, tile $tile_netlist, slice $slice_netlist"
set sdc $::env(FLAT_CONSTRAINTS)/eland_rt_$mode.sdc
foreach file [list $tile_netlist $slice_netlist $sdc] {
  if {![file exists $file]} {
    check 0 "$file exists"
    finish
  }
}

read_verilog $tile_netlist
read_verilog $slice_netlist
link_design eland_rt

# every leaf a Liberty cell, tap, fill and decap cells aside
set black_boxes {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[string match {TAPCELL*} [get_property $cell ref_name]] || [string match {FILLER*} [get_property $cell ref_name]]
      || [string match {DECAP*} [get_property $cell ref_name]]} {
    incr physical
  } else {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
set tile_count 0
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell ne "" && [get_property $cell ref_name] eq "eland_tile" && [get_property $cell is_hierarchical]} {
    incr tile_count
  }
}
check [expr {$tile_count == 8}] "eight tiles linked from the tile netlist ($tile_count)"
check [expr {[llength $black_boxes] == 0}] \
  "every leaf cell timed by Liberty ([llength $black_boxes] not: [lrange $black_boxes 0 3]; $physical tap, fill and decap cells untimed)"

# parasitics, the tile's once for each instance
set spef_read 0
if {$slice_spef eq "" && $tile_spef eq ""} {
  lappend not_done "parasitics: no SPEF given, so wires have no delay; a smoke test only"
  check 0 "SPEF read for both levels"
} else {
  foreach file [list $slice_spef $tile_spef] {
    if {$file eq "" || ![file exists $file]} {
      check 0 "SPEF $file exists"
      finish
    }
  }
  read_spef $slice_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  set spef_read 1
  puts "read SPEF $slice_spef, and $tile_spef for each of [llength $tiles] tiles"
}

# In shift OpenSTA would pass no rising edge through the clock gates, whose
# test enable is held at 1, and leave the flops behind them untimed. Each test
# enable is moved to a net of its own before the constraints are read, so the
# gate passes the clock as in silicon, and only its check on that constant
# pin is lost. Every old net is then proven to be held at 1.
set freed {}
if {$mode eq "shift"} {
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/SE]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    lappend freed [list [get_full_name $pin] $net]
    disconnect_pin $net $pin
    connect_pin [make_net flat_timing_free_test_enable_[llength $freed]] $pin
  }
}

# The tile's own holds of the mode, on its inner pins, apply in each tile.
# Its port holds come from the slice ports that drive them. They are set
# before the SDC, whose port budgets count from a register chosen by its
# clock arrival: with the holds set later, a chosen register on a gated
# clock lost its clock in func_xboff and with it every port path (S12).
set tile_sdc $::env(FLAT_CONSTRAINTS)/eland_tile_$mode.sdc
if {![file exists $tile_sdc]} {
  check 0 "$tile_sdc exists"
  finish
}
set handle [open $tile_sdc]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*set_case_analysis\s} $line]} {
    continue
  }
  if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_pins\s+(\S+)\]\s*$} $line -> value pattern]} {
    set matched 0
    foreach tile $tiles {
      set pins [get_pins -quiet $tile/$pattern]
      if {[llength $pins] > 0} {
        set_case_analysis $value $pins
        incr matched [llength $pins]
      }
    }
    check [expr {$matched > 0}] "tile hold '$line' applied in each tile ($matched pins)"
  } elseif {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\S+\]\s*$} $line]} {
    puts "tile hold '$line' taken from the slice ports"
  } else {
    check 0 "tile hold parsed: $line"
  }
}
close $handle

# With the tree built, the SDC propagates the clocks and counts port budgets
# from the mean arrival at the registers, as sign-off does. Before the tree,
# setup and hold are timed with ideal clocks.
set tree_built [expr {$::env(FLAT_CLOCK_TREE) eq "1"}]
set ::clock_tree_built $tree_built
read_sdc $sdc

if {$mode eq "shift"} {
  set not_high {}
  foreach entry $freed {
    lassign $entry name net
    set value none
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver]} {
        set value [sta::pin_sim_logic_value $pin]
      }
    }
    $pins finish
    if {$value ne "1"} {
      lappend not_high "$name ($value)"
    }
  }
  check [expr {[llength $freed] > 0 && [llength $not_high] == 0}] \
    "clock gate test enables held at 1 in shift and set free: [llength $freed] ([llength $not_high] not held: [lrange $not_high 0 2])"
}

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  puts "damage: $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}
if {!$tree_built} {
  check 0 "clock tree built"
  lappend not_done "clock tree: not built in these netlists, so setup and hold use ideal clocks, and insertion and skew below are those of the unbuffered clock nets"
}

if {$spef_read} {
  check_annotation
}

# setup and hold over the whole flat design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
check [expr {[finite $setup_wns] && $setup_wns >= 0 && $setup_wns < 1e20}] [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
check [expr {[finite $hold_wns] && $hold_wns >= 0 && $hold_wns < 1e20}] [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# worst slack at the slice pins, interface by interface, for the integration
# notes; an interface with no timed path prints "none"
proc port_slack {side direction patterns} {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    return none
  }
  set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
if {$mode ne "tile_view"} {
  foreach {interface direction patterns} {
    "west block column in" from {w_in_* w_seg_in*}
    "west block column out" to {w_out_* w_seg_out*}
    "east block column in" from {e_in_* e_seg_in*}
    "east block column out" to {e_out_* e_seg_out*}
    "north column end in" from {n_in_* n_seg_in*}
    "north column end out" to {n_out_* n_seg_out*}
    "south column end in" from {s_in_* s_seg_in*}
    "south column end out" to {s_out_* s_seg_out*}
    "slot_sync in" from {slot_sync}
    "APB in" from {psel penable pwrite paddr* pwdata*}
    "APB out" to {prdata* pready pslverr}
    "power handshake out" to {pwr_req}
    "scan in" from {scan_in*}
    "scan out" to {scan_out*}
  } {
    set setup [port_slack max $direction $patterns]
    set hold [port_slack min $direction $patterns]
    puts [format "port slack %-24s setup %8s ps  hold %8s ps" $interface $setup $hold]
    if {[regexp {^(west|east|north|south) } $interface]} {
      check [expr {$setup ne "none" && $hold ne "none"}] "$interface: timed paths at the slice pins"
    }
  }
}

# clock insertion from the clk port to every clk flop, late at this corner
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set all_flops [all_registers -edge_triggered -clock_pins]
set clk_flops [all_registers -clock clk -edge_triggered -clock_pins]
set pclk_flops [all_registers -clock pclk -edge_triggered -clock_pins]
set unclocked [expr {[llength $all_flops] - [llength $clk_flops] - [llength $pclk_flops]}]
puts "flops: [llength $all_flops], on clk [llength $clk_flops], on pclk [llength $pclk_flops], no clock $unclocked"
check [expr {$unclocked == 0}] "every flop on clk or pclk ($unclocked not)"

set tile_sum 0.0
set tile_count 0
set end_sum 0.0
set end_count 0
set latest {}
set earliest {}
set missing {}
foreach pin $clk_flops {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {![finite $arrival]} {
    lappend missing $name
    continue
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {[regexp {^u_tile\d/} $name]} {
    set tile_sum [expr {$tile_sum + $arrival}]
    incr tile_count
  } else {
    set end_sum [expr {$end_sum + $arrival}]
    incr end_count
  }
}

# The tree is the same in every mode, so insertion and skew are judged in
# func, where every flop is clocked. In func_xboff the XB clock gates are off.
set judged [expr {$mode eq "func"}]
set message "clock arrival at every clk flop ([llength $missing] without: [lrange $missing 0 2])"
if {$mode ne "func_xboff"} {
  check [expr {[llength $missing] == 0 && $latest ne ""}] $message
} else {
  puts "$message, not judged in $mode"
}
if {$latest ne ""} {
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "insertion: latest %.1f ps at %s, earliest %.1f ps at %s" \
    $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
  set insertion_message [format "insertion %.1f ps, limit %.0f ps at SS" $insertion $insertion_limit]
  set skew_message [format "skew %.1f ps over %d clk flops, limit %.0f ps" \
    $skew [expr {$tile_count + $end_count}] $skew_limit]
  if {$judged && $corner eq "SS"} {
    check [expr {$insertion <= $insertion_limit}] $insertion_message
  } else {
    puts "$insertion_message, not judged in $mode at $corner"
  }
  if {$judged} {
    check [expr {$skew <= $skew_limit}] $skew_message
  } else {
    puts "$skew_message, not judged in $mode"
  }
}

# trunk mismatch, from the clk arrival at the first cells inside each tile
set tile_arrivals {}
foreach tile $tiles {
  set first {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[finite $arrival] && ($first eq "" || $arrival < $first)} {
      set first $arrival
    }
  }
  if {$first eq ""} {
    lappend not_done "trunk: no clk arrival inside $tile"
    continue
  }
  lappend tile_arrivals $first
  puts [format "clk at %s: %.1f ps" $tile $first]
}
if {[llength $tile_arrivals] == 8} {
  set trunk [expr {[tcl::mathfunc::max {*}$tile_arrivals] - [tcl::mathfunc::min {*}$tile_arrivals]}]
  check [expr {$trunk <= $trunk_budget}] [format "trunk mismatch %.1f ps, budget %.0f ps" $trunk $trunk_budget]
}
if {$tile_count > 0 && $end_count > 0} {
  set offset [expr {$end_sum / $end_count - $tile_sum / $tile_count}]
  check [expr {abs($offset) <= $end_budget}] [format "end-region offset %.1f ps (mean of %d end-region flops against %d tile flops), budget %.0f ps" \
    $offset $end_count $tile_count $end_budget]
} else {
  lappend not_done "end-region offset: $end_count end-region and $tile_count tile flops on clk"
}

finish
