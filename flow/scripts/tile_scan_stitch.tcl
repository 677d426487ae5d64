source [file dirname [info script]]/tile_load.tcl
load_stage 3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group [$block findGroup XB]
set fence [lindex [[$block findRegion XB] getBoundaries] 0]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Four chains, each within one clock and one power domain: 0 and 1 through
# the fence on VDD_XB, 2 and 3 through the ring on VDD. The tile has one
# clock, and every gated clock is clk's, so the domain is the fence group.
set fence_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # spare flops stay off the chains
  if {[odb::dbStringProperty_find $inst spare_kind] ne "NULL"} {
    continue
  }
  if {[$inst getGroup] eq $group} {
    lappend fence_flops $inst
  } else {
    lappend ring_flops $inst
  }
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each domain splits at its median x into a west and an east chain
proc split_west_east {flops} {
  set sorted [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $flops]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# A serpentine from south to north in bands of six rows. The first band runs
# away from the scan input pin, and each band turns back on the last.
# A band of about 1.6 um balances horizontal and vertical wire at the flop
# density of both domains.
set band [expr {6 * $row_height}]
proc serpentine {flops entry_x} {
  global band
  set bands [dict create]
  foreach inst $flops {
    dict lappend bands [expr {[centre_y $inst] / $band}] $inst
  }
  set xs [lmap inst $flops {centre_x $inst}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set eastward [expr {$entry_x <= $middle}]
  set order {}
  foreach index [lsort -integer [dict keys $bands]] {
    set members [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [dict get $bands $index]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc pin_centre {name} {
  global block
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach flops [list $fence_flops $ring_flops] first {0 2} {
  lassign [split_west_east $flops] west east
  foreach part [list $west $east] chain [list $first [expr {$first + 1}]] {
    lassign [pin_centre scan_in\[$chain\]] entry_x
    dict set chains $chain [serpentine $part $entry_x]
  }
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each chain enters through a buffer at its scan_in pin, runs QN to SI from
# flop to flop, and leaves through the driver that the netlist already has
# at its scan_out pin: the clamp of the fence chains, whose tie is replaced,
# or the ring chains' buffer. A buffer is added between each clamp and its
# pin, so that every port has one.
set tie_nets {}
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]

  set scan_in [[$block findBTerm scan_in\[$chain\]] getNet]
  set entry [odb::dbInst_create $block $buffer_master scan_input$chain]
  set entry_net [odb::dbNet_create $block scan_in_buffered\[$chain\]]
  [$entry findITerm A] connect $scan_in
  [$entry findITerm Y] connect $entry_net
  lassign [pin_centre scan_in\[$chain\]] x y
  place_near $entry $x [$core yMin]

  set previous $entry_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set scan_out [[$block findBTerm scan_out\[$chain\]] getNet]
  set exit [[$scan_out getFirstOutput] getInst]
  set exit_input [$exit findITerm A]
  lappend tie_nets [$exit_input getNet]
  $exit_input connect $previous
  lassign [pin_centre scan_out\[$chain\]] x y
  set top [expr {[$core yMax] - $row_height}]
  if {[string match AND2* [[$exit getMaster] getName]]} {
    set clamp_net [odb::dbNet_create $block scan_out_clamped\[$chain\]]
    [$exit findITerm Y] connect $clamp_net
    set output [odb::dbInst_create $block $buffer_master scan_output$chain]
    [$output findITerm A] connect $clamp_net
    [$output findITerm Y] connect $scan_out
    place_near $output $x $top
    place_near $exit $x [expr {[$fence yMax] + 3 * $row_height}]
  } else {
    place_near $exit $x $top
  }
}

# ties left without a load
foreach net [lsort -unique $tie_nets] {
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      puts "removed unloaded tie cell [[$iterm getInst] getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"
check_placement -verbose

# Each chain is traced back from its scan_out pin through the single-input
# cells, the clamp and the SI pins to its scan_in pin, as a shift would run
# it: every SDFH flop passes SI to QN inverted, buffers pass, and the clamp
# passes while test_mode holds it open.
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set flops {}
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* {
        set flops [linsert $flops 0 [$inst getName]]
        incr inversions
        set net [[$inst findITerm SI] getNet]
      }
      BUF* - AND2* {
        set net [[$inst findITerm A] getNet]
      }
      INV* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      default {
        error "chain $chain: unexpected cell $master ([$inst getName]) on the chain"
      }
    }
  }
  return [list $flops $inversions]
}

set stitched [dict create]
set report [open $reports/scan_chains.txt w]
set summary [open $reports/scan_report.txt w]
puts $summary [format "%-6s %-8s %-7s %-12s %-12s %7s %10s" chain domain clock in out flops inversions]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [trace_chain $chain] flops inversions
  if {$flops ne [lmap inst [dict get $chains $chain] {$inst getName}]} {
    error "chain $chain: the traced order differs from the stitched one"
  }
  set domain [expr {$chain < 2 ? "VDD_XB" : "VDD"}]
  foreach name $flops {
    set inst [$block findInst $name]
    if {($domain eq "VDD_XB") != ([$inst getGroup] eq $group)} {
      error "chain $chain: $name is not in the $domain domain"
    }
    dict incr stitched $name
  }
  puts $summary [format "%-6d %-8s %-7s %-12s %-12s %7d %10d" $chain $domain clk \
    scan_in\[$chain\] scan_out\[$chain\] [llength $flops] $inversions]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $flops] inversions $inversions"
  set position 0
  foreach name $flops {
    puts $report "$chain $position $name"
    incr position
  }
}
close $report

# every flop on exactly one chain, the spares aside, and every clock gate
# open in test
set unstitched {}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[odb::dbStringProperty_find $inst spare_kind] ne "NULL" && [[$inst getMaster] isSequential]} {
    incr spare_flops
    continue
  }
  if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
    incr flops
    if {![dict exists $stitched [$inst getName]] || [dict get $stitched [$inst getName]] != 1} {
      lappend unstitched [$inst getName]
    }
  }
}
set gates 0
set closed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  for {set depth 0} {$depth < 8 && $source ne "NULL"} {incr depth} {
    set cell [$source getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm A] getNet]
    set source [$net getFirstOutput]
  }
  set port [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0 ? "" : [[lindex [$net getBTerms] 0] getName]}]
  if {$port ni {scan_en test_mode}} {
    lappend closed [$inst getName]
  }
}
puts $summary "flops $flops, on chains [dict size $stitched], not on a chain [llength $unstitched], spare flops off the chains $spare_flops"
puts $summary "clock gates $gates, test enable from scan_en or test_mode [expr {$gates - [llength $closed]}]"
close $summary
if {[llength $unstitched] > 0} {
  error "flops not on exactly one chain: [lrange $unstitched 0 9]"
}
if {[llength $closed] > 0} {
  error "clock gates whose test enable is not scan_en or test_mode: $closed"
}
puts [exec cat $reports/scan_report.txt]

write_db $results/3_3_scan_stitch.odb
