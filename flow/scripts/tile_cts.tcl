source [file dirname [info script]]/tile_backend.tcl
load_stage 3_3_scan_stitch.odb 0
set_wire_rc -clock -layer M5
read_sdc $::env(TILE_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
set db [ord::get_db]
set group [$block findGroup XB]
set fence [lindex [[$block findRegion XB] getBoundaries] 0]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_vt $::env(TILE_CLOCK_VT)

# SLVT is barred from logic, so the tree's buffers are freed for the tree
# builder alone
set tree_cells [get_lib_cells [lmap size {4 8 12 16f} {format BUFx%s_ASAP7_75t_%s $size $clock_vt}]]
unset_dont_use $tree_cells

# The XB clock gate stands in the fence's bottom row, above the clk pin, so
# that the fence's tree starts one short wire from the tile's root.
foreach modinst [$block getModInsts] {
  if {[string match eland_clock_gate* [[$modinst getMaster] getName]]} {
    set xb_gate [lindex [[$modinst getMaster] getInsts] 0]
  }
}
set middle [expr {([$fence xMin] + [$fence xMax]) / 2}]
$xb_gate setLocation $middle [$fence yMin]
puts "clock gates cloned: [clone_clock_gates $xb_gate]"

# Gated registers hang straight off their gate, like the leaves of the
# tree, so the gates are sized as leaf drivers. The XB gate heads the
# fence's tree, the latest branch, and takes the same master in place of its
# wrapper's ICGx1; its recorded kit master follows, so that later restores
# keep it.
set gate_master [$db findMaster ICGx5_ASAP7_75t_$clock_vt]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
[odb::dbStringProperty_find $xb_gate kit_master] setValue [$gate_master getName]

# The top of the tree is built here, and the tree builder builds each branch
# below it on its own, registers apart from clock gates, because it balances
# a branch that holds both only by strings of delay buffers. A root buffer
# at the pin drives the XB gate and two ring trunks at the bottom corners.
# The gate drives one buffer beside it, which drives the fence's two
# branches. Each trunk drives the four eighths of the ring on its side of
# the tile, one buffer each amid its sinks, and each eighth drives its own
# branches of registers and of clock gates. No branch of the ring then has
# its middle in the fence.
proc clock_buffer {name size input x y} {
  global block db group clock_vt
  set inst [odb::dbInst_create $block [$db findMaster BUFx${size}_ASAP7_75t_$clock_vt] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getGroup] eq $group} {
    $group addInst $inst
  }
  return $net
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean_point {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

set clk [[$block findBTerm clk] getNet]
set xb_clk [[$xb_gate findITerm GCLK] getNet]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set bottom [$core yMin]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set pi 3.141592653589793

set ring_sinks {}
foreach sink [$clk getITerms] {
  if {[$sink isInputSignal] && [$sink getInst] ne $xb_gate} {
    lappend ring_sinks $sink
  }
}
set fence_sinks [lmap sink [$xb_clk getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]

set root [clock_buffer clock_root 16f $clk [expr {$middle - 20 * $site}] $bottom]
[$xb_gate findITerm CLK] connect $root
set branches {}
set offset -20
foreach kind {registers gates} {
  set sinks [lmap sink $fence_sinks {expr {[is_gate $sink] == ($kind eq "gates") ? $sink : [continue]}}]
  set net [clock_buffer clock_fence_$kind 12 $xb_clk [expr {$middle + $offset * $site}] [$fence yMin]]
  foreach sink $sinks {
    $sink connect $net
  }
  lappend branches clock_fence_$kind
  set offset 20
}

set margin [expr {4 * $row_height}]
set trunks [dict create \
  west [clock_buffer clock_ring_west 16f $root [expr {[$core xMin] + $margin}] [expr {$bottom + $margin}]] \
  east [clock_buffer clock_ring_east 16f $root [expr {[$core xMax] - $margin}] [expr {$bottom + $margin}]]]
set sectors [dict create]
foreach sink $ring_sinks {
  lassign [centre $sink] x y
  set angle [expr {atan2($y - $centre_y, $x - $centre_x) + $pi}]
  dict lappend sectors [expr {int($angle / ($pi / 4)) % 8}] $sink
}
foreach sector [lsort -integer [dict keys $sectors]] {
  set sinks [dict get $sectors $sector]
  lassign [mean_point $sinks] x y
  set trunk [dict get $trunks [expr {$x < $centre_x ? "west" : "east"}]]
  foreach kind {registers gates} {
    set members [lmap sink $sinks {expr {[is_gate $sink] == ($kind eq "gates") ? $sink : [continue]}}]
    if {[llength $members] == 0} {
      continue
    }
    set net [clock_buffer clock_ring${sector}_$kind 12 $trunk $x $y]
    foreach sink $members {
      $sink connect $net
    }
    lappend branches clock_ring${sector}_$kind
  }
}

set buffers [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $clock_vt}]
# The tree builder moves the driver of each net that it builds to the
# middle of its sinks unless the driver is firm. The branch roots stay where
# they were put: beside the XB gate, and amid their eighth of the ring.
foreach name $branches {
  [[[$block findNet $name] getFirstOutput] getInst] setPlacementStatus FIRM
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $branches -sink_clustering_enable -dont_use_dummy_load \
  -sink_clustering_size 24 -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_$clock_vt

foreach name $branches {
  [[[$block findNet $name] getFirstOutput] getInst] setPlacementStatus PLACED
}
set_dont_use $tree_cells
puts "buffers joined to the fence: [join_fence_group]"
puts "cells moved out of the fence: [move_out_of_fence]"
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branches are balanced at the slow corner: each branch whose registers see
# the clock earlier on average than the latest branch's gets buffers in
# front of its root, one for each delay step it is early by.
proc branch_latencies {branches} {
  set block [ord::get_db_block]
  set all [dict get [::clock_arrival::latencies] clk]
  set sums [dict create]
  dict for {pin corners} $all {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    for {set depth 0} {$depth < 12 && [$net getName] ni $branches} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    if {[$net getName] in $branches} {
      dict lappend sums [$net getName] [dict get $corners slow]
    }
  }
  return [dict map {name values} $sums {expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}}]
}

source /opt/signoff/sdc.tcl
set step_master [$db findMaster BUFx2_ASAP7_75t_$clock_vt]
set step 18.0
set latencies [branch_latencies $branches]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
set delays [dict create]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {name latency} $latencies {
    set count [expr {int(($target - $latency) / $step + 0.5)}]
    puts [format "round %d branch %-26s mean %6.1f ps, target %6.1f ps, %+d delay buffers" $round $name $latency $target $count]
    set branch_root [[[$block findNet $name] getFirstOutput] getInst]
    for {set index 0} {$index < $count} {incr index} {
      set input [[$branch_root findITerm A] getNet]
      set delay [odb::dbInst_create $block $step_master ${name}_delay$round$index]
      set delayed [odb::dbNet_create $block ${name}_delayed$round$index]
      $delayed setSigType CLOCK
      [$delay findITerm A] connect $input
      [$delay findITerm Y] connect $delayed
      [$branch_root findITerm A] connect $delayed
      $delay setLocation {*}[$branch_root getLocation]
      $delay setPlacementStatus PLACED
      if {[$branch_root getGroup] ne "NULL"} {
        [$branch_root getGroup] addInst $delay
      }
      dict lappend delays $name $delay
      incr changed
    }
    for {set index 0} {$index > $count && [dict exists $delays $name] && [llength [dict get $delays $name]] > 0} {incr index -1} {
      set delay [lindex [dict get $delays $name] end]
      dict set delays $name [lrange [dict get $delays $name] 0 end-1]
      set delayed [[$delay findITerm Y] getNet]
      [$branch_root findITerm A] connect [[$delay findITerm A] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  global_connect
  connect_fence_supply
  estimate_parasitics -placement
  set latencies [branch_latencies $branches]
}
check_clock_domains
clock_summary $reports/4_cts_clock_tree.txt
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Port budgets follow the tree: the constraints are read again with the tree
# built, and setup and hold are repaired at both corners. Hold keeps a
# margin for the difference between estimated and extracted wires.
read_built_sdc placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12 -setup_margin 0
puts "wrapper cells restored: [restore_wrapper_cells]"
puts "buffers joined to the fence: [join_fence_group]"
puts "cells moved out of the fence: [move_out_of_fence]"
detailed_placement
optimize_mirroring
global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"
check_placement -verbose
check_clock_domains

estimate_parasitics -placement
stage_summary 4_cts $reports/4_cts_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/4_cts_timing.rpt

write_db $results/4_cts.odb
