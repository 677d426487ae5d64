set round $::env(SLICE_ECO_ROUND)
set done_file $::env(SLICE_REPORTS)/5_eco_done.txt
if {[file exists $done_file]} {
  puts "round $round not run: [exec cat $done_file]"
  exit
}

source $::env(SLICE_SCRIPTS)/slice_backend.tcl
set input [expr {$round == 1 ? "5_route" : "5_eco_[expr {$round - 1}]"}]
load_stage $input.odb
set block [ord::get_db_block]
set started [clock seconds]

# Parasitics of the input as sign-off extracts them, written by the timing
# session that ran on it. Extraction drops the router's patches from the
# database, so it never runs in this session, which routes and writes. The
# flow leaves scan_en and test_mode free, so the paths of all three modes
# are seen at once.
foreach corner {slow fast} {
  read_spef -corner $corner $results/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
stage_summary 5_eco_${round}_before $reports/5_eco_${round}_before.txt

# Targets in ps at either corner. The tile views take one clock slew for
# every tile's clk pin, so hold into a tile whose pin sees a slower edge
# reads worse in flat timing than here: by up to 6.9 ps into tile 0 at FF in
# run S14 (scan_in[2], 3.8 ps here). A path that ends at a tile pin
# therefore has SLICE_ECO_TILE_HOLD_ALLOWANCE_PS on top of the hold target.
# The hold buffers are chosen on estimated wires, and the reroute after them
# took up to 3.2 ps from their paths in S14, so a hold path counts as a miss
# once it is more than 3 ps short of its target.
set setup_target 5.0
set hold_target 5.0
set hold_reroute_loss 3.0
set tile_allowance $::env(SLICE_ECO_TILE_HOLD_ALLOWANCE_PS)
set record [dict create round $round input $input]

proc hold_goal {pin base} {
  global tile_allowance
  if {[$pin is_top_level_port]} {
    return $base
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  return [expr {[$master getType] eq "BLOCK" ? $base + $tile_allowance : $base}]
}

proc write_record {} {
  global record started reports round
  dict set record runtime_s [expr {[clock seconds] - $started}]
  set out [open $reports/5_eco_round_$round.txt w]
  dict for {key value} $record {
    puts $out "$key: $value"
  }
  close $out
  puts [exec cat $reports/5_eco_round_$round.txt]
}

proc finish {result} {
  global record done_file round input
  dict set record result $result
  write_record
  set out [open $done_file w]
  puts $out "round $round: $result in $input"
  close $out
  exit
}

# A round runs only while a path misses at either corner, or a pin its slew
# or capacitance limit, and then mends every path short of its target.
# Mending to the targets wherever they were short would start a whole
# reroute for an endpoint that the last one left 0.1 ps under its target.
set worst_setup [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene fast])}]
set worst_hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
set hold_misses 0
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_target - $hold_reroute_loss + max(0.0, $tile_allowance)}] \
    -group_path_count 5000 -endpoint_path_count 1] {
  if {[sta::time_sta_ui [$path_end slack]] < [hold_goal [$path_end pin] [expr {$hold_target - $hold_reroute_loss}]]} {
    incr hold_misses
  }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
dict set record worst_setup_ps [format %.1f $worst_setup]
dict set record worst_hold_ps [format %.1f $worst_hold]
dict set record hold_misses $hold_misses
dict set record electrical_misses $electrical
if {$worst_setup >= 0 && $hold_misses == 0 && $electrical == 0} {
  finish "nothing left to mend"
}

# cells and masters before the edits
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [$inst getMaster]
}

# The incremental global route follows every edit from here on, with the
# route stage's layer adjustments.
set_global_routing_layer_adjustment $::env(SLICE_SIGNAL_LAYERS) 0.25
set core [$block getCoreArea]
set trunk_strip [list [microns [$core xMin]] [microns [$core yMin]] \
  [microns [[[lindex [tile_instances] 0] getBBox] xMin]] [microns [$core yMax]]]
foreach layer {M3 M5} {
  set_global_routing_region_adjustment $trunk_strip -layer $layer -adjustment 0.99
}
global_route -start_incremental

proc pins_of {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]]]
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

proc net_pins {nets} {
  set pins {}
  foreach net $nets {
    lappend pins {*}[get_pins -quiet -of_objects $net]
  }
  return $pins
}

# Path cells are collected by name before any edit, because an edit
# invalidates the path objects.
proc path_cells {side scene slack} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max $slack \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isDoNotTouch]} {
        dict set names [$inst getName] 1
      }
    }
  }
  return [dict keys $names]
}

proc vt_twin {inst to} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> function]} {
    return NULL
  }
  set master [[ord::get_db] findMaster ${function}_ASAP7_75t_$to]
  if {$master eq "NULL" || $master eq [$inst getMaster] || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return NULL
  }
  return $master
}

# end-region delay lines
# The clock stage sets each end region's delay line on estimated wires, and
# on extracted ones run S6's south region came 53 ps after the tiles'
# registers, which moved every port budget with it. In the first round each
# line is set again on the extraction, in whole steps measured along
# the line itself. The steps stand at the root, so their nets are timed
# without wires: the estimator stopped on a clock net here (signal 11).
proc delay_line {region} {
  global block
  set line {}
  set root [[[$block findNet clock_$region] getFirstOutput] getInst]
  set net [[$root findITerm A] getNet]
  while {[string match clock_${region}_delay* [$net getName]]} {
    set inst [[$net getFirstOutput] getInst]
    set line [linsert $line 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $line
}

set trimmed 0

# trunk balance
# The router detours the trunk's lower half, where four of its nets share
# the west channel, so the tile pins spread by 25 to 35 ps against the
# trunk's share of 20 ps. In the first round the quad and pair splits take
# the threshold voltage, one buffer at a time, that narrows the spread of
# the tile pins at SS without making the latest pin later. A swap keeps the
# footprint, so the routed wires and their extraction hold. At FF the spread
# is mostly the detour's wire delay, which no swap narrows: judged at both
# corners on S14's routed slice, the swaps left 20.5 ps at FF against 20.6.
proc tile_pin_arrivals {} {
  return [lmap tile [tile_instances] {dict get [pin_arrival [$tile getName]/clk] slow}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

if {$round == 1} {
  set arrivals [tile_pin_arrivals]
  set best_spread [spread $arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  dict set record trunk_pins_before_ps [lmap value $arrivals {format %.1f $value}]
  foreach pass {1 2} {
    foreach name {clock_upper clock_lower clock_pair3 clock_pair2 clock_pair1 clock_pair0} {
      set inst [$block findInst ${name}_buffer]
      set best [$inst getMaster]
      regexp {^(.*_ASAP7_75t_)} [$best getName] -> stem
      foreach vt {SL L R} {
        set master [[ord::get_db] findMaster $stem$vt]
        if {$master eq [$inst getMaster]} {
          continue
        }
        $inst swapMaster $master
        set arrivals [tile_pin_arrivals]
        if {[spread $arrivals] < $best_spread - 0.5 && [tcl::mathfunc::max {*}$arrivals] <= $latest + 0.5} {
          set best_spread [spread $arrivals]
          set best $master
        }
      }
      if {$best ne [$inst getMaster]} {
        $inst swapMaster $best
      }
    }
  }
  foreach name {clock_lower clock_upper clock_pair0 clock_pair1 clock_pair2 clock_pair3} {
    set inst [$block findInst ${name}_buffer]
    if {[$inst getMaster] ne [dict get $masters $inst]} {
      incr trimmed
    }
  }
  set arrivals [tile_pin_arrivals]
  dict set record trunk_pins_after_ps [lmap value $arrivals {format %.1f $value}]
  dict set record trunk_masters [lmap name {clock_lower clock_upper clock_pair0 clock_pair1 clock_pair2 clock_pair3} {
    [[$block findInst ${name}_buffer] getMaster] getName
  }]
  puts [format "trunk: tile pins spread %.1f ps at SS after the swaps" [spread $arrivals]]
}

# The tiles' registers are the target: the mean clock pin arrival at the
# tiles plus the mean register latency that the tile's view session writes
# beside each view. The line lengths of both regions are chosen together,
# within two steps of the present ones, so that the end regions' mean
# register arrival, taken over both, lies nearest the target at SS and FF
# alike (the smallest worst offset of the two corners), less
# SLICE_ECO_END_REGION_SHIFT_PS.
proc tile_register_latency {view} {
  set name [file rootname $view].clock
  if {![file exists $name]} {
    utl::error FLW 52 "no mean register latency beside the view: $name"
  }
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp {mean_register_clock_ps ([-0-9.]+)} $text -> value]} {
    utl::error FLW 53 "no mean register latency in $name"
  }
  return $value
}

if {$round == 1} {
  set latency [dict create slow [tile_register_latency $::env(TILE_LIB)] fast [tile_register_latency $::env(TILE_LIB_FAST)]]
  set shift $::env(SLICE_ECO_END_REGION_SHIFT_PS)
  set targets [dict create]
  foreach corner {slow fast} {
    set pin_means [lmap tile [tile_instances] {dict get [pin_arrival [$tile getName]/clk] $corner}]
    dict set targets $corner [expr {[mean $pin_means] + [dict get $latency $corner]}]
  }
  set step_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(SLICE_CTS_CLOCK_VT)]
  set arrivals [register_arrivals]
  set total 0
  foreach region {south north} {
    set root [[[$block findNet clock_$region] getFirstOutput] getInst]
    set line [delay_line $region]
    dict set lines $region [llength $line]
    dict set weights $region [llength [dict get $arrivals "clk $region slow"]]
    incr total [dict get $weights $region]
    foreach corner {slow fast} {
      dict set means $region $corner [mean [dict get $arrivals "clk $region $corner"]]
      if {[llength $line] > 0} {
        set first [dict get [pin_arrival [[lindex $line 0] getName]/A] $corner]
        set last [dict get [pin_arrival [$root getName]/A] $corner]
        dict set steps $region $corner [expr {($last - $first) / [llength $line]}]
      } else {
        dict set steps $region $corner [expr {$corner eq "slow" ? 15.0 : 11.0}]
      }
    }
  }

  # offset of the end regions' mean from the target at a corner, with the
  # given line lengths
  proc end_offset {corner counts} {
    upvar 1 means means steps steps lines lines weights weights total total targets targets
    set sum 0.0
    foreach region {south north} {
      set moved [expr {[dict get $means $region $corner] + ([dict get $counts $region] - [dict get $lines $region]) * [dict get $steps $region $corner]}]
      set sum [expr {$sum + $moved * [dict get $weights $region]}]
    }
    return [expr {$sum / $total - [dict get $targets $corner]}]
  }

  set best {}
  for {set south [expr {max(0, [dict get $lines south] - 2)}]} {$south <= [dict get $lines south] + 2} {incr south} {
    for {set north [expr {max(0, [dict get $lines north] - 2)}]} {$north <= [dict get $lines north] + 2} {incr north} {
      set counts [dict create south $south north $north]
      set worst [expr {max(abs([end_offset slow $counts] - $shift), abs([end_offset fast $counts] - $shift))}]
      set changes [expr {abs($south - [dict get $lines south]) + abs($north - [dict get $lines north])}]
      if {$best eq "" || $worst < [lindex $best 0] - 0.05 || (abs($worst - [lindex $best 0]) <= 0.05 && $changes < [lindex $best 1])} {
        set best [list $worst $changes $counts]
      }
    }
  }
  set counts [lindex $best 2]
  set current [dict create south [dict get $lines south] north [dict get $lines north]]
  foreach corner {slow fast} {
    puts [format "end regions at %s: target %.1f ps (tile pins and mean register %.1f ps), offset %.1f ps, %.1f ps after the trim" \
      $corner [dict get $targets $corner] [dict get $latency $corner] [end_offset $corner $current] [end_offset $corner $counts]]
    dict set record "end_region_offset_${corner}_ps" [format "%.1f to %.1f" [end_offset $corner $current] [end_offset $corner $counts]]
  }
  foreach region {south north} {
    set root [[[$block findNet clock_$region] getFirstOutput] getInst]
    set line [delay_line $region]
    set count [dict get $counts $region]
    puts [format "%s region: mean %.1f / %.1f ps at SS / FF, %d steps of %.1f / %.1f ps, now %d" $region \
      [dict get $means $region slow] [dict get $means $region fast] [llength $line] \
      [dict get $steps $region slow] [dict get $steps $region fast] $count]
    dict set record "${region}_region_steps" "[llength $line] to $count"
    while {[llength $line] > $count} {
      set inst [lindex $line end]
      set line [lrange $line 0 end-1]
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      [$root findITerm A] connect $input
      dict unset masters $inst
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr trimmed
    }
    while {[llength $line] < $count} {
      set index [llength $line]
      set input [[$root findITerm A] getNet]
      set inst [odb::dbInst_create $block $step_master clock_${region}_step_eco$index]
      set net [odb::dbNet_create $block clock_${region}_delay_eco$index]
      $net setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $net
      [$root findITerm A] connect $net
      $inst setLocation {*}[$root getLocation]
      $inst setPlacementStatus PLACED
      lappend line $inst
      incr trimmed
    }
  }
  set arrivals [register_arrivals]
  puts [format "end regions after the trim: south %.1f / %.1f ps, north %.1f / %.1f ps at SS / FF" \
    [mean [dict get $arrivals "clk south slow"]] [mean [dict get $arrivals "clk south fast"]] \
    [mean [dict get $arrivals "clk north slow"]] [mean [dict get $arrivals "clk north fast"]]]
}
dict set record delay_steps_changed $trimmed

# threshold swaps
# RVT and LVT cells of one function and size share outline and pins, so a
# swap moves nothing and keeps the routed wires. Cells on setup paths short
# of the target go to LVT, unless that takes a pin of the cell below the hold
# target, or further below it.
set swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
  set count 0
  foreach name [path_cells max slow $setup_target] {
    set inst [$block findInst $name]
    set master [vt_twin $inst L]
    if {$master eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    set pins [pins_of $inst]
    lassign [worst_slacks $pins] setup hold
    $inst swapMaster $master
    lassign [worst_slacks $pins] new_setup new_hold
    if {$new_hold < min($hold, $hold_target) || $new_setup <= $setup} {
      $inst swapMaster $old
    } else {
      incr count
    }
  }
  puts "setup pass $pass: $count cells to LVT"
  incr swaps $count
  if {$count == 0} {
    break
  }
}
dict set record swaps_to_lvt $swaps

# hold buffers
# An endpoint short of its hold target gets a buffer or delay cell in front
# of it, the smallest that reaches the target without taking its nets below
# the setup target; up to three in a row. A buffer before a tile pin is
# placed 1 um outside the tile's edge, in the channel beside the pin. The
# two nets at a new cell get wires estimated from placement in place of
# their extracted ones, net by net, since estimate_parasitics on the whole
# slice would replace the extraction.
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

proc beside_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    return [list [microns [$box xMin]] [microns [$box yMin]]]
  }
  set gap [dbu 1.0]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list [microns $x] [microns $y]]
}

proc remove_buffer {inst} {
  set input [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [get_nets [$input getName]]
}

proc add_hold_buffer {end target} {
  global delay_cells setup_target round
  set pin [get_pins $end]
  set driver_net [get_nets -of_objects $pin]
  lassign [worst_slacks [net_pins $driver_net]] setup_before
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin -location [beside_pin $pin] \
    -buffer_name eco${round}_hold -net_name eco${round}_hold_net
  set output [get_nets -of_objects $pin]
  set buffer [sta::sta_to_db_inst [[get_pins -of_objects $output -filter "direction == output"] instance]]
  est::estimate_parasitic_net $output
  est::estimate_parasitic_net $driver_net
  set best {}
  foreach cell $delay_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    lassign [worst_slacks [net_pins [list $driver_net $output]]] setup
    set hold [get_property $pin slack_min]
    if {$setup < min($setup_before, $setup_target)} {
      break
    }
    set best [list $cell $hold]
    if {$hold >= $target} {
      break
    }
  }
  if {$best eq {}} {
    remove_buffer $buffer
    return {}
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return [lindex $best 0]
}

set ends [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_target + max(0.0, $tile_allowance)}] \
    -group_path_count 5000 -endpoint_path_count 1] {
  set goal [hold_goal [$path_end pin] $hold_target]
  if {[sta::time_sta_ui [$path_end slack]] < $goal} {
    dict set ends [get_full_name [$path_end pin]] $goal
  }
}
set hold_buffers [dict create]
set short {}
foreach end [lsort [dict keys $ends]] {
  set goal [dict get $ends $end]
  if {[llength [get_pins -quiet $end]] == 0} {
    puts "$end: a port, left"
    lappend short $end
    continue
  }
  set added {}
  while {[llength $added] < 3 && [get_property [get_pins $end] slack_min] < $goal} {
    set cell [add_hold_buffer $end $goal]
    if {$cell eq {}} {
      break
    }
    lappend added $cell
    dict incr hold_buffers $cell
  }
  set slack [get_property [get_pins $end] slack_min]
  puts [format "%s: %s, hold %.1f ps, setup %.1f ps" $end [expr {$added eq {} ? "no buffer" : [join $added {, }]}] \
    $slack [get_property [get_pins $end] slack_max]]
  if {$slack < $goal} {
    lappend short $end
  }
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
set buffer_count [tcl::mathop::+ 0 {*}[dict values $hold_buffers]]
puts "hold endpoints short of their target: [dict size $ends], buffers added: $buffer_count, still short: [llength $short]"
dict set record hold_endpoints [dict size $ends]
dict set record hold_buffers $buffer_count
dict for {cell count} $hold_buffers {
  dict set record "hold_buffers $cell" $count
}
dict set record hold_endpoints_short [llength $short]

# slew and capacitance
# Sign-off holds every pin to its Liberty limits. Misses are left to the
# resizer, and cells that it resizes are legalised and rerouted like new
# ones.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set old_count [llength [$block getInsts]]
if {$electrical > 0} {
  repair_design
}

# A driver that repair_design leaves over its slew limit takes the next
# larger cell of its function that brings the limit back at both corners.
# In run S6 it left three INVx1 that drive tile segment pins from the end
# regions.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|)$} [string trim $line]]} {
      error "unexpected line in the slew report: $line"
    }
  }
  return [lsort -unique $pins]
}

proc larger_masters {master} {
  if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> function size fast vt]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${function}x(\[0-9p\]+)f?_ASAP7_75t_$vt\$" [$candidate getName]] && [$candidate getWidth] > [$master getWidth]
          && [llength [get_lib_cells -quiet */[$candidate getName]]] > 0} {
        lappend found [list [$candidate getWidth] $candidate]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set upsized 0
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  foreach candidate [larger_masters $master] {
    $inst swapMaster $candidate
    if {[llength [lsearch -all -exact [slew_violators] $pin]] == 0} {
      puts "[$inst getName]: [$master getName] to [$candidate getName] for the slew at $pin"
      incr upsized
      break
    }
  }
}
dict set record slew_upsized $upsized
set resized [lmap inst [$block getInsts] {
  expr {[dict exists $masters $inst] && [dict get $masters $inst] ne [$inst getMaster]
    && [[dict get $masters $inst] getWidth] != [[$inst getMaster] getWidth] ? $inst : [continue]}
}]
dict set record electrical_new_cells [expr {[llength [$block getInsts]] - $old_count}]
dict set record electrical_resized [llength $resized]

set new_insts [lmap inst [$block getInsts] {expr {[dict exists $masters $inst] ? [continue] : $inst}}]
if {[llength $new_insts] == 0 && [llength $resized] == 0 && $swaps == 0 && $trimmed == 0} {
  finish "misses left that no edit mends"
}

# legalisation of the new and resized cells alone
set moving [concat $new_insts $resized]
set locked {}
foreach inst [dict keys $masters] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells [lmap inst $moving {$inst getName}]] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

global_route -end_incremental -congestion_report_file $reports/5_eco_${round}_congestion.rpt

# Every wire is removed and the slice is routed again from its guides, the
# new nets from the incremental global route's. With the other wires kept,
# the router computed no access point for their pins and stopped when it
# ripped one up (DRT-1231), and with that net cut as well it was left with
# 31 spacing misses at the end regions' clock nets, which carry a
# non-default rule.
set cut 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cut
  }
}
puts "wires removed: $cut"
dict set record wires_removed $cut

set drc_file $reports/5_eco_${round}_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations [regexp -all -line {^\s*violation type} [exec cat $drc_file]]
dict set record drc_violations $violations
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $drc_file"
}
check_antennas -report_file $reports/5_eco_${round}_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $results/5_eco_$round.odb
dict set record result "written to 5_eco_$round.odb"
write_record
