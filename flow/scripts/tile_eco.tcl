source [file dirname [info script]]/tile_backend.tcl
load_stage 5_route.odb 0
set block [ord::get_db_block]
set db [ord::get_db]
set mode $::env(TILE_ECO_MODE)

# Targets in ps at SS (setup) and FF (hold). The tile keeps 3 ps of setup and
# 5 ps of hold slack at sign-off, since hold inside the tile reads 4 to 6 ps
# worse in the top's flat timing. This session, which loads both corners,
# read port paths up to 2 ps away from sign-off's sessions of one corner
# each, so 2 ps more is asked on both. The grade may ask more on setup: in
# grade 2 a port path came out 6 ps worse at sign-off than here, after the
# swaps' routing (run T10).
set setup_target $::env(TILE_ECO_SETUP_TARGET)
set hold_target 7.0

# The edits of one mode, each line a threshold voltage swap (instance and new
# master) or a buffer (cell, location in um and the pins that it drives)
set edits {}

proc swap_vt {inst from to} {
  global db edits
  set name [[$inst getMaster] getName]
  if {![regexp "^(.*)_ASAP7_75t_$from\$" $name -> function]} {
    return 0
  }
  set master [$db findMaster ${function}_ASAP7_75t_$to]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return 0
  }
  $inst swapMaster $master
  lappend edits [list swap [$inst getName] [$master getName]]
  return 1
}

# The two nets at a new buffer get wires estimated from placement in place of
# their extracted ones. This is done net by net, because estimate_parasitics
# on the whole tile would replace the extracted parasitics, and after it any
# swap ahead of insert_buffer stopped the resizer with EST-0104.
proc insert_eco_buffer {cell x y loads} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name eco_buffer -net_name eco_net
  set output [get_nets -of_objects [lindex [get_pins $loads] 0]]
  set buffer [[get_pins -of_objects $output -filter "direction == output"] instance]
  est::estimate_parasitic_net $output
  est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  return $buffer
}

proc add_buffer {cell x y loads} {
  global edits
  insert_eco_buffer $cell $x $y $loads
  lappend edits [list buffer $cell $x $y {*}$loads]
}

proc apply_edits {file} {
  global block db
  set count 0
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    switch [lindex $line 0] {
      swap {
        [$block findInst [lindex $line 1]] swapMaster [$db findMaster [lindex $line 2]]
        incr count
      }
      buffer {
        insert_eco_buffer {*}[lrange $line 1 3] [lrange $line 4 end]
        incr count
      }
    }
  }
  close $source
  return $count
}

proc write_edits {file} {
  global edits
  set out [open $file w]
  foreach edit $edits {
    puts $out $edit
  }
  close $out
}

# slew repair
# Sign-off holds every pin to its Liberty slew limit at each corner of each
# mode. The modes differ only in clock period and case analysis, and case
# analysis only takes arcs away, so the flow's constraints, with scan_en and
# test_mode free, bound the slews of all three. The typical corner, which
# this session does not load, has lain between the slow and the fast one.
# A pin above the grade's share of its limit (95% in grade 1) at either
# corner is mended on its net: the driver is upsized if a larger cell of its
# function brings every pin of the net under that target, or else the loads
# nearer to the pins over it than to the driver move to a new buffer at their
# middle. An edit that takes a pin of the net below the setup or hold target,
# or further below it, is undone. Routing the edits moved one crossbar net of
# grade 2 from under 95% to 101% at FF (run T11).
set slew_margin $::env(TILE_ECO_SLEW_MARGIN)

proc slew_rows {args} {
  sta::redirect_string_begin
  report_check_types -max_slew -digits 3 -no_line_splits {*}$args
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew]} {
      lappend rows [list $pin $limit $slew]
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|)$} [string trim $line]]} {
      error "unexpected line in the slew report: $line"
    }
  }
  return $rows
}

proc slew_pins {scene} {
  set count 100
  while {1} {
    set rows [slew_rows -scenes $scene -max_count $count]
    set pins [lmap row $rows {
      lassign $row pin limit slew
      expr {$slew >= $::slew_margin * $limit ? $pin : [continue]}
    }]
    if {[llength $pins] < [llength $rows] || [llength $rows] < $count} {
      return $pins
    }
    set count [expr {$count * 10}]
  }
}

# room under the target at the worst pin of a net, in ps, over both corners
proc slew_room {net} {
  set room 1e30
  foreach scene {slow fast} {
    foreach row [slew_rows -net $net -scenes $scene -max_count 10000] {
      lassign $row pin limit slew
      set room [expr {min($room, $::slew_margin * $limit - $slew)}]
    }
  }
  return $room
}

proc net_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_slacks {pins} {
  set setup 1e30
  set hold 1e30
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc timing_kept {before pins} {
  lassign $before setup hold
  lassign [worst_slacks $pins] new_setup new_hold
  return [expr {$new_setup >= min($setup, $::setup_target) && $new_hold >= min($hold, $::hold_target)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc larger_masters {master} {
  if {[$master isSequential] || ![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} [$master getName] -> function vt]} {
    return {}
  }
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {$candidate eq $master || [$candidate getWidth] < [$master getWidth]
          || ![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]
          || [llength [get_lib_cells -quiet */$name]] == 0} {
        continue
      }
      if {[llength [lmap pattern $::env(TILE_DONT_USE) {expr {[string match $pattern $name] ? 1 : [continue]}}]] == 0} {
        lappend candidates [list [$candidate getWidth] $name $candidate]
      }
    }
  }
  return [lmap entry [lsort -index 0 -integer $candidates] {lindex $entry 2}]
}

proc split_cells {} {
  return [lmap size {4f 6f 8 12f 16f 24} {expr {"BUFx${size}_ASAP7_75t_R"}}]
}

proc mend_slew {net over resized_name} {
  upvar $resized_name resized
  set block [ord::get_db_block]
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  set before [worst_slacks [net_pins $net]]

  # upsizing
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set candidates [expr {$inst in $::wrappers ? {} : [larger_masters $master]}]
    set driver_nets [lmap pin [$inst getITerms] {
      expr {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial] ? [get_nets [[$pin getNet] getName]] : [continue]}
    }]
    set driver_before [worst_slacks [net_pins $driver_nets]]
    foreach candidate $candidates {
      $inst swapMaster $candidate
      if {[slew_room $net] >= 0 && [timing_kept $driver_before [net_pins $driver_nets]]} {
        lappend resized $inst
        return "[$inst getName] from [$master getName] to [$candidate getName]"
      }
    }
    $inst swapMaster $master
    set source [centre [$inst getBBox]]
  } elseif {[$db_net getBTermCount] > 0} {
    set source [centre [[lindex [$db_net getBTerms] 0] getBBox]]
  } else {
    return "left, the net has no driver"
  }

  # splitting
  set points {}
  foreach pin $over {
    set load [sta::sta_to_db_pin $pin]
    if {$load ne "NULL" && [$load isInputSignal]} {
      lappend points [centre [[$load getInst] getBBox]]
    }
  }
  if {[llength $points] == 0} {
    return "left, no load over the target"
  }
  set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set cluster {}
  set x 0
  set y 0
  foreach load [$db_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set point [centre [[$load getInst] getBBox]]
    if {[distance $point $middle] < [distance $point $source]} {
      lappend cluster "[[$load getInst] getName]/[[$load getMTerm] getName]"
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
  }
  if {[llength $cluster] == 0} {
    return "left, no load near the pins over the target"
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$x / [llength $cluster] / double($dbu)}]
  set y [expr {$y / [llength $cluster] / double($dbu)}]
  set buffer [insert_eco_buffer [lindex [split_cells] 0] $x $y $cluster]
  set db_buffer [sta::sta_to_db_inst $buffer]
  set output [get_nets [[[lindex [lmap pin [$db_buffer getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet] getName]]
  set best {}
  foreach cell [split_cells] {
    $db_buffer swapMaster [[ord::get_db] findMaster $cell]
    set room [expr {min([slew_room $net], [slew_room $output])}]
    if {$best eq {} || $room > [lindex $best 1]} {
      set best [list $cell $room]
    }
    if {$room >= 0} {
      break
    }
  }
  lassign $best cell room
  $db_buffer swapMaster [[ord::get_db] findMaster $cell]
  if {![timing_kept $before [net_pins [list $net $output]]]} {
    set db_output [sta::sta_to_db_net $output]
    foreach load [$db_output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $db_net
      }
    }
    odb::dbInst_destroy $db_buffer
    odb::dbNet_destroy $db_output
    est::estimate_parasitic_net $net
    return "left, a buffer would cost setup or hold"
  }
  return [format "%d loads to %s at (%.2f, %.2f), %.1f ps under the target" [llength $cluster] $cell $x $y $room]
}

proc repair_slew {} {
  set ::wrappers [wrapper_cells]
  set resized {}
  for {set round 0} {$round < 3} {incr round} {
    set nets [dict create]
    set over [dict create]
    foreach scene {slow fast} {
      foreach name [slew_pins $scene] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
          set pin [get_ports $name]
        }
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
        if {![dict exists $over [get_full_name $net]] || $pin ni [dict get $over [get_full_name $net]]} {
          dict lappend over [get_full_name $net] $pin
        }
      }
    }
    puts "slew round $round: [dict size $nets] nets with pins above [expr {round(100 * $::slew_margin)}]% of the limit"
    if {[dict size $nets] == 0} {
      break
    }
    dict for {name net} $nets {
      puts "$name: [mend_slew $net [dict get $over $name] resized]"
    }
  }
  foreach scene {slow fast} {
    lassign [lindex [slew_rows -scenes $scene -max_count 1] 0] pin limit slew
    puts [format "worst slew at %s: %s %.1f ps, %.1f%% of its limit" $scene $pin $slew [expr {100 * $slew / $limit}]]
    if {$slew > $limit} {
      error "slew repair left $pin over its limit"
    }
  }
  return $resized
}

set edit_files [lmap name $::env(TILE_ECO_SWAPS) {expr {[file exists $reports/$name] ? "$reports/$name" : [continue]}}]

# The last session applies the edits to the router's database, mends slews
# and routes again. New buffers and resized cells are legalised with every
# other cell locked, and the old wire of each net that they touch is removed.
# The detailed route then runs over the whole tile (about 25 minutes on 4
# threads) and may move wires of nets that the ECO did not touch. Extraction
# drops the router's patches from the database, so it runs only after the
# database is written, and this session is timed on the func session's
# extraction of the routed tile.
if {$mode eq "apply"} {
  read_spef -corner slow $results/5_eco_func.spef
  read_spef -corner fast $results/5_eco_func.spef
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]

  global_route -start_incremental
  set old_insts [$block getInsts]
  set old_nets [$block getNets]
  foreach file $edit_files {
    puts "edits applied from [file tail $file]: [apply_edits $file]"
  }
  set resized [repair_slew]
  set new_insts [lmap inst [$block getInsts] {expr {$inst in $old_insts ? [continue] : $inst}}]
  puts "buffers added: [llength $new_insts]"
  puts "buffers joined to the fence: [join_fence_group]"

  set locked {}
  foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  puts "fence cells on VDD_XB: [connect_fence_supply]"
  check_placement -verbose
  check_clock_domains

  # Every signal wire is removed and the tile routed again from its guides.
  # With only the edited nets cut, the router stopped on a scan pin without
  # access (DRT-1231) and, with that net cut as well, ended with 137 spacing
  # misses between the clock nets' non-default rule and the rails (run T9).
  set cut 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cut
    }
  }
  puts "wires removed: $cut"
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
  source [file dirname [info script]]/route_retry.tcl
  set attempts [detailed_route_retry $reports/5_eco_route -output_drc $reports/5_eco_drc.rpt -verbose 1]
  puts "detailed routing passes: $attempts"
  if {[file exists $reports/5_eco_drc.rpt] && [file size $reports/5_eco_drc.rpt] > 0} {
    error "detailed routing left violations, listed in $reports/5_eco_drc.rpt"
  }
  check_antennas -report_file $reports/5_eco_antennas.rpt
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  write_db $results/5_eco.odb

  # timing of the written database on extracted wires, for the record
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/5_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_eco.spef
  }
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
  stage_summary 5_eco $reports/5_eco_summary.txt
  exit
}

# Parasitics of the routed tile from the platform's extraction rules, the
# same that sign-off uses, and the constraints of one mode: each mode's
# constraints count their port budgets from the mean arrival of the registers
# that its clock reaches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_eco_$mode.spef
read_spef -corner slow $results/5_eco_$mode.spef
read_spef -corner fast $results/5_eco_$mode.spef
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc [file dirname $::env(TILE_SDC)]/eland_tile_$mode.sdc
if {$mode ne "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_propagated_clock [all_clocks]
foreach file $edit_files {
  puts "edits applied from [file tail $file]: [apply_edits $file]"
}
stage_summary 5_eco_${mode}_before $reports/5_eco_${mode}_before.txt

proc path_pins {path_end} {
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins $pin
  }
  return $pins
}

# cells of a path but its registers, each with its pins on the path
proc data_cells {path_end} {
  set cells [dict create]
  foreach pin [path_pins $path_end] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      dict lappend cells $inst $pin
    }
  }
  return $cells
}

proc micron {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# port buffers
# Timing repair before routing removed the input buffers of some ports, which
# then drive a long wire to a buffer far inside. Such a port on a setup path
# short of the target gets a buffer at its pin, just inside the core.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffered {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
    -group_path_count 200 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port] || [get_full_name $start] in $buffered} {
    continue
  }
  set port [$block findBTerm [get_full_name $start]]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $row_height), [$core xMax] - $row_height)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $row_height), [$core yMax] - $row_height)}]
  set loads {}
  set distance 0
  foreach pin [get_pins -of_objects [get_nets [get_full_name $start]] -filter "direction == input"] {
    set load_box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set distance [expr {max($distance, abs([$load_box xMin] - $x) + abs([$load_box yMin] - $y))}]
    lappend loads [get_full_name $pin]
  }
  if {[micron $distance] < 20} {
    continue
  }
  add_buffer BUFx4f_ASAP7_75t_L [micron $x] [micron $y] $loads
  lappend buffered [get_full_name $start]
}
puts "ports buffered: [llength $buffered]"

# threshold voltage swaps
# The kit's cells of one function and size share their outline and pins
# across thresholds, so a swap moves no cell and keeps the routed wires.
# Cells on setup paths short of the target take one step of the grade's
# ladder a round (RVT to LVT, and in grade 2 LVT to SLVT). Cells on hold
# paths short of the target step back, unless that takes a path through
# them below the setup target.
set setup_steps $::env(TILE_ECO_VT_STEPS)
set hold_steps [lreverse $setup_steps]
set wrappers [wrapper_cells]

# The register that launches a path short of the target may take the grade's
# flop steps (grade 2: RVT to LVT, which saves about 25 ps of clock to
# output at SS). Flops never go to SLVT, which broke hold on scan links.
set flop_steps $::env(TILE_ECO_FLOP_VT_STEPS)
proc launching_register {path_end} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} {
    return NULL
  }
  set inst [sta::sta_to_db_inst [$start instance]]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
      -group_path_count 200 -endpoint_path_count 1] {
    foreach inst [dict keys [data_cells $path_end]] {
      if {$inst ni $wrappers} {
        foreach {from to} $setup_steps {
          if {[swap_vt $inst $from $to]} {
            incr count
            break
          }
        }
      }
    }
    set register [launching_register $path_end]
    if {$register ne "NULL"} {
      foreach {from to} $flop_steps {
        if {[swap_vt $register $from $to]} {
          incr count
          break
        }
      }
    }
  }
  puts "setup round $round: $count cells one threshold faster"
  incr swapped $count
  if {$count == 0} {
    break
  }
}

proc setup_slack {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
}

for {set round 0} {$round < 4} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
      -group_path_count 200 -endpoint_path_count 1] {
    dict for {inst pins} [data_cells $path_end] {
      if {$inst in $wrappers} {
        continue
      }
      foreach {from to} $hold_steps {
        if {![swap_vt $inst $from $to]} {
          continue
        }
        if {[setup_slack $pins] < $setup_target} {
          swap_vt $inst $to $from
          set edits [lrange $edits 0 end-2]
        } else {
          incr count
        }
        break
      }
    }
  }
  puts "hold round $round: $count cells one threshold slower"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "cells swapped: $swapped"

# hold buffers
# An endpoint still short of the hold target gets RVT buffers in front of it,
# at its pin, one at a time while its setup slack allows. A buffer there
# takes about 25 ps at SS.
# The endpoints are taken before any edit: a path end found earlier is stale
# once a buffer is in, and reading it stopped the timer on an assertion.
set delayed 0
set ends [lmap path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
  -group_path_count 200 -endpoint_path_count 1] {$path_end pin}]
foreach end $ends {
  set name [get_full_name $end]
  set inst [sta::sta_to_db_inst [$end instance]]
  set box [$inst getBBox]
  for {set count 0} {$count < 4} {incr count} {
    if {[get_property $end slack_min] >= $hold_target
        || [get_property $end slack_max] < $setup_target + 25} {
      break
    }
    add_buffer BUFx2_ASAP7_75t_R [micron [$box xMin]] [micron [$box yMin]] [list $name]
    incr delayed
  }
  puts [format "%s: %d hold buffers, hold slack %.1f ps, setup slack %.1f ps" $name $count \
    [get_property $end slack_min] [get_property $end slack_max]]
}
puts "hold buffers: $delayed"

stage_summary 5_eco_$mode $reports/5_eco_$mode.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
write_edits $reports/5_eco_swaps_$mode.txt
