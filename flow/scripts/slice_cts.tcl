source $::env(SLICE_SCRIPTS)/slice_backend.tcl
load_stage 3_place.odb

# the SLVT cells, which only the clock takes
if {[[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_sdc $::env(SLICE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set db [ord::get_db]
set clock_vt $::env(SLICE_CTS_CLOCK_VT)
set tiles [tile_instances]
set core [$block getCoreArea]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock wires are estimated as an open M7 track, 12.5 ohm/um and
# 0.085 fF/um. The trunk is routed on such tracks, and the estimate then
# matches the kit's extraction within a picosecond a stage (make
# trunk-segment), where the platform's M7 figure of 0.147 fF/um would
# overstate each stage by up to a quarter.
set clock_wire_rc {-resistance 1.25311E-02 -capacitance 0.085}
set_wire_rc -clock {*}$clock_wire_rc

# The slice's clock cells are SLVT, which is barred from its logic
if {[$db findMaster BUFx12f_ASAP7_75t_$clock_vt] eq "NULL" || [get_lib_cells -quiet BUFx12f_ASAP7_75t_$clock_vt] eq ""} {
  utl::error FLW 70 "no LEF or Liberty view of the $clock_vt clock cells"
}
set clock_cells [get_lib_cells [lmap size {2 4 8 12 12f 16f} {format BUFx%s_ASAP7_75t_%s $size $clock_vt}]]
unset_dont_use $clock_cells

# The trunk runs up the west side channel, where the clock enters. Placed
# over the tiles, each trunk net was taken by the global router up a side
# channel on M7 all the same, with about 40 um of M6 at both ends. Its
# buffers stand in the middle of the gap between two M7 straps nearest the
# channel's middle, so that each climbs to M7 clear of the straps' via
# stacks and its wire can take a track at least 0.288 um from both straps.
set channel_left [$core xMin]
set channel_right [[[lindex $tiles 0] getBBox] xMin]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box xMax] > $channel_left && [$box xMin] < $channel_right} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]
set channel_middle [expr {($channel_left + $channel_right) / 2}]
set trunk_x ""
set edge $channel_left
foreach strap [concat $straps [list [list $channel_right $channel_right]]] {
  set centre [expr {($edge + [lindex $strap 0]) / 2}]
  if {[lindex $strap 0] - $edge >= [dbu 0.9] && ($trunk_x eq "" || abs($centre - $channel_middle) < abs($trunk_x - $channel_middle))} {
    set trunk_x $centre
  }
  set edge [expr {max($edge, [lindex $strap 1])}]
}
if {$trunk_x eq ""} {
  utl::error FLW 71 "no gap between M7 straps in the west side channel"
}
puts [format "trunk line at x %.3f um, channel %.3f to %.3f um" [microns $trunk_x] [microns $channel_left] [microns $channel_right]]

# the row nearest a height, at the trunk's x
proc row_at {y x} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc clock_buffer {name master input y {x ""}} {
  global block db trunk_x
  if {$x eq ""} {
    set x $trunk_x
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set row [row_at $y $x]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $net
}

# A binary tree along the trunk's line, with tile k's clock pin at height
# y(k), one tile pitch p apart. The middle sits at y(3) + p/2 and drives
# the two quad splits at y(1) + p/2 and y(5) + p/2, 2p away on either
# side. Each quad drives the pair splits at y(2j) + p/2, p away, and each
# pair split drives the clock pins of the tiles above and below it, p/2 up
# or down the line and across the horizontal channel under the tile. Every
# tile pin is so reached through the same buffers over the same length of
# wire. The riser from the column's foot to the middle gets repeaters at
# most the longest span apart. Every stage is a BUFx12f: over 150 to 200 um
# of open M7 it gives the least delay per length of the sizes from BUFx8 to
# BUFx24, with or without a second branch, and 150 um of riser or 2p of a
# split keep the slew under 90 ps at SS.
set trunk_master BUFx12f_ASAP7_75t_$clock_vt
set longest_span 180.0
set pin_y [lmap tile $tiles {[$tile getBBox] yMin}]
set pitch [expr {([lindex $pin_y end] - [lindex $pin_y 0]) / ([llength $tiles] - 1)}]
set half_pitch [expr {$pitch / 2}]
set south_y [expr {([$core yMin] + [lindex $pin_y 0]) / 2}]
set middle_y [expr {[lindex $pin_y 3] + $half_pitch}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set clk [[$block findBTerm clk] getNet]
set trunk_nets {}
set net [clock_buffer clock_root $trunk_master $clk $south_y]
lappend trunk_nets $net
set spans [expr {int(ceil(($middle_y - $south_y) / double([dbu $longest_span])))}]
for {set index 1} {$index < $spans} {incr index} {
  set y [expr {$south_y + ($middle_y - $south_y) * $index / $spans}]
  set net [clock_buffer clock_riser$index $trunk_master $net $y]
  lappend trunk_nets $net
}
set middle_net [clock_buffer clock_middle $trunk_master $net $middle_y]
lappend trunk_nets $middle_net
foreach half {lower upper} quad_tile {1 5} pairs {{0 1} {2 3}} {
  set quad [clock_buffer clock_$half $trunk_master $middle_net [expr {[lindex $pin_y $quad_tile] + $half_pitch}]]
  lappend trunk_nets $quad
  foreach pair $pairs {
    set net [clock_buffer clock_pair$pair $trunk_master $quad [expr {[lindex $pin_y [expr {2 * $pair}]] + $half_pitch}]]
    lappend trunk_nets $net
    foreach tile [lrange $tiles [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      [$tile findITerm clk] connect $net
    }
  }
}
puts "trunk: [llength $trunk_nets] stages of $trunk_master, [expr {$spans - 1}] riser repeaters"

# Each end region's branch taps the pair split next to it, two rows off
# the split's buffer, through a small buffer that adds its input and no
# wire to the split's two branches. Each then passes a delay line to its
# region's tree, so that the region's registers see the clock with the tile
# registers.
set tap_master BUFx4_ASAP7_75t_$clock_vt
set pair0_y [expr {[lindex $pin_y 0] + $half_pitch}]
set pair3_y [expr {[lindex $pin_y 6] + $half_pitch}]
odb::dbStringProperty_create $block clock_trunk_nets [lmap net $trunk_nets {$net getName}]
lappend trunk_nets [clock_buffer clock_south_entry $tap_master [$block findNet clock_pair0] [expr {$pair0_y - 2 * $row_height}]]
lappend trunk_nets [clock_buffer clock_north_entry $tap_master [$block findNet clock_pair3] [expr {$pair3_y + 2 * $row_height}]]

# the end regions' clk registers go to their region's branch
set middle [expr {([[[lindex $tiles 0] getBBox] yMin] + [[[lindex $tiles end] getBBox] yMax]) / 2}]
set sinks [dict create south {} north {}]
foreach iterm [$clk getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "BLOCK" || [string match clock_* [$inst getName]]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  dict lappend sinks [expr {$y < $middle ? "south" : "north"}] $iterm
}
set region_master BUFx16f_ASAP7_75t_$clock_vt
set step_master [$db findMaster BUFx2_ASAP7_75t_$clock_vt]
set branches {}
foreach region {south north} start {clock_south_entry clock_north_entry} {
  set xs {}
  set ys {}
  foreach iterm [dict get $sinks $region] {
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set net [clock_buffer clock_$region $region_master [$block findNet $start] [mean $ys] [mean $xs]]
  foreach iterm [dict get $sinks $region] {
    $iterm connect $net
  }
  lappend branches clock_$region
  puts "$region region: [llength [dict get $sinks $region]] clk registers"
}

# trunk buffers are legalised once and then held
detailed_placement
foreach net $trunk_nets {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A delay line of plain buffers stands in front of each region's root; the
# loop below sets its length after the trees are built.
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

proc set_delay_line {region count} {
  global block step_master
  set root [[[$block findNet clock_$region] getFirstOutput] getInst]
  set line [delay_line $region]
  set changed [expr {$count - [llength $line]}]
  while {[llength $line] < $count} {
    set index [llength $line]
    set input [[$root findITerm A] getNet]
    set inst [odb::dbInst_create $block $step_master clock_${region}_step$index]
    set net [odb::dbNet_create $block clock_${region}_delay$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    [$root findITerm A] connect $net
    $inst setLocation {*}[$root getLocation]
    $inst setPlacementStatus PLACED
    lappend line $inst
  }
  while {[llength $line] > $count} {
    set inst [lindex $line end]
    set line [lrange $line 0 end-1]
    set output [[$inst findITerm Y] getNet]
    [$root findITerm A] connect [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $changed
}

# The target for every end-region register is the mean tile pin arrival
# plus the middle of the tile's insertion range, at the slow corner.
proc region_target {} {
  set insertion [tile_insertion]
  set pins [lmap tile [tile_instances] {dict get [pin_arrival [$tile getName]/clk] slow}]
  return [expr {[mean $pins] + ([dict get $insertion slow min] + [dict get $insertion slow max]) / 2}]
}

proc region_mean {region} {
  return [mean [dict get [register_arrivals] "clk $region slow"]]
}

# first guess: 20 ps a step, 100 ps of region tree
set step 20.0
set target [region_target]
foreach region {south north} {
  set root [[[$block findNet clock_$region] getFirstOutput] getInst]
  set start [dict get [pin_arrival [$root getName]/A] slow]
  set count [expr {max(0, int(($target - $start - 100.0) / $step + 0.5))}]
  set_delay_line $region $count
  puts [format "%s region: root input at %.1f ps, target %.1f ps, %d delay steps" $region $start $target $count]
}

# The region trees and the pclk tree. The tree builder moves the driver of
# each net that it builds to the middle of its sinks unless it is firm.
set buffers [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $clock_vt}]
foreach name $branches {
  [[[$block findNet $name] getFirstOutput] getInst] setPlacementStatus FIRM
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $branches [[[$block findBTerm pclk] getNet] getName]] \
  -sink_clustering_enable -dont_use_dummy_load -sink_clustering_size 24 \
  -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_$clock_vt
foreach name $branches {
  [[[$block findNet $name] getFirstOutput] getInst] setPlacementStatus PLACED
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each region's delay line is set until its registers' mean is within half
# a step of the target. The step is measured from the last two lengths
# tried, and a length tried before ends the search at the best one.
set tried [dict create south {} north {}]
set done {}
for {set round 0} {$round < 6 && [llength $done] < 2} {incr round} {
  set target [region_target]
  set changed 0
  foreach region {south north} {
    if {$region in $done} {
      continue
    }
    set count [llength [delay_line $region]]
    set mean [region_mean $region]
    dict set tried $region $count [expr {$target - $mean}]
    set counts [lsort -integer [dict keys [dict get $tried $region]]]
    if {[llength $counts] >= 2} {
      set errors [lmap known $counts {dict get $tried $region $known}]
      set step [expr {max(5.0, ([lindex $errors 0] - [lindex $errors end]) / ([lindex $counts end] - [lindex $counts 0]))}]
    }
    set next [expr {max(0, $count + int(round(($target - $mean) / $step)))}]
    puts [format "round %d %s region: %d steps, mean %.1f ps, target %.1f ps, step %.1f ps, next %d" \
      $round $region $count $mean $target $step $next]
    if {abs($target - $mean) <= $step / 2 || $next == $count} {
      lappend done $region
      continue
    }
    if {[dict exists $tried $region $next]} {
      set best $count
      foreach known $counts {
        if {abs([dict get $tried $region $known]) < abs([dict get $tried $region $best])} {
          set best $known
        }
      }
      set next $best
      lappend done $region
    }
    incr changed [expr {abs([set_delay_line $region $next])}]
  }
  if {$changed > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}
clock_report $reports/4_1_cts_tree.txt
write_db $results/4_1_cts_tree.odb

# Port budgets follow the tree: the constraints are read again with the tree
# built, and setup and hold are repaired at both corners. Hold keeps a
# margin for the difference between estimated and extracted wires.
read_built_sdc placement
set_wire_rc -clock {*}$clock_wire_rc
estimate_parasitics -placement
set_dont_use $clock_cells
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Every input port's budget counts from the early arrival at the mean end
# register, and its capture from the late arrival at a register as deep in
# the tree, so each input needs about a tenth of the insertion as hold
# delay. The kit's hold buffers, which the platform keeps from the placer,
# give that in one or two cells where plain buffers took four or more.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 12 -setup_margin 0 -max_buffer_percent 60
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

stage_summary 4_cts $reports/4_cts_summary.txt
clock_report $reports/4_cts_clock_tree.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/4_cts_timing.rpt

write_db $results/4_cts.odb
