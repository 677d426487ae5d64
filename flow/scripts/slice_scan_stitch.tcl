source $::env(SLICE_SCRIPTS)/slice_setup.tcl

read_db $results/3_2_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_tag]
set tiles [tile_instances]
set bottom_tile [lindex $tiles 0]
set top_tile [lindex $tiles end]
set column_middle [expr {([[$bottom_tile getBBox] yMin] + [[$top_tile getBBox] yMax]) / 2}]

# The clock port of a register, through buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::error FLW 40 "no clock port found for [$inst getName]"
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The slice's own scan flops by domain: pclk in the south region, and clk
# in the south and the north region, split at the middle of the column.
# The reset synchronisers' stages have no scan twin and stay off.
set domains [dict create pclk {} clk_south {} clk_north {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # spare flops stay off the chains
  if {[odb::dbStringProperty_find $inst spare_kind] ne "NULL"} {
    continue
  }
  set port [clock_port $inst]
  if {$port eq "pclk"} {
    dict lappend domains pclk $inst
  } elseif {$port eq "clk"} {
    dict lappend domains [expr {[centre_y $inst] < $column_middle ? "clk_south" : "clk_north"}] $inst
  } else {
    utl::error FLW 41 "[$inst getName] is clocked from port $port"
  }
}

# The two stages of each synchroniser stay together and in order, so that
# the first stage feeds only the second and never ends a chain.
set second_stage [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*)\.u_stage0$} $name -> wrapper] && [$block findInst $wrapper.u_stage1] ne "NULL"
      && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set second_stage $name [$block findInst $wrapper.u_stage1]
  }
}
proc is_second_stage {inst} {
  global second_stage
  foreach second [dict values $second_stage] {
    if {$second eq $inst} {
      return 1
    }
  }
  return 0
}

# the north clk flops split at their median x into chains 2 and 3, whichever
# of them leaves further west taking the west half; a second stage goes with
# its first
proc split_west_east {flops} {
  global second_stage
  set leaders [lmap inst $flops {expr {[is_second_stage $inst] ? [continue] : $inst}}]
  set sorted [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $leaders]
  set half [expr {([llength $flops] + 1) / 2}]
  set west {}
  set east {}
  foreach inst $sorted {
    set members [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
      lappend members [dict get $second_stage [$inst getName]]
    }
    if {[llength $west] < $half} {
      lappend west {*}$members
    } else {
      lappend east {*}$members
    }
  }
  return [list $west $east]
}

# A serpentine from south to north in bands of six rows. The first band runs
# away from the entry, and each band turns back on the last. Second stages
# follow their first stage.
set band [expr {6 * $row_height}]
proc serpentine {flops entry_x} {
  global band second_stage
  set bands [dict create]
  foreach inst $flops {
    if {![is_second_stage $inst]} {
      dict lappend bands [expr {[centre_y $inst] / $band}] $inst
    }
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
    foreach inst $members {
      lappend order $inst
      if {[dict exists $second_stage [$inst getName]]} {
        lappend order [dict get $second_stage [$inst getName]]
      }
    }
    set eastward [expr {!$eastward}]
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 42 "serpentine lost flops: [llength $order] of [llength $flops]"
  }
  return $order
}

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# chain segments: chain, region, flops in shift order
set segments {}
lappend segments [list 4 south [serpentine [dict get $domains pclk] [port_x scan_in\[4\]]]]
lappend segments [list 5 south [serpentine [dict get $domains clk_south] [port_x scan_in\[5\]]]]
lassign [split_west_east [dict get $domains clk_north]] west east
set chains [lsort -command {apply {{a b} {expr {[port_x scan_out\[$a\]] - [port_x scan_out\[$b\]]}}}} {2 3}]
foreach part [list $west $east] chain $chains {
  lappend segments [list $chain north [serpentine $part [port_x scan_out\[$chain\]]]]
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

# Buffer names leave out the port's brackets: sign-off's parasitics did not
# reach the pins of an instance named like a bus bit.
proc port_buffer {name input output} {
  global block buffer_master core
  set inst [odb::dbInst_create $block $buffer_master [string map {[ "" ] ""} $name]_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [[$block findBTerm $name] getBBox]
  $inst setLocation [$box xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc stitch {first_net flops} {
  set previous $first_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  return $previous
}

# Chains 4 (pclk) and 5 (clk) hold the south region's flops. The RTL leaves
# their scan_in open and ties their scan_out low, so both ports get a buffer
# here. Tile 0's scan_in pins stay on their ports, as the RTL has them.
foreach segment [lrange $segments 0 1] {
  lassign $segment chain region flops
  set scan_in [[$block findBTerm scan_in\[$chain\]] getNet]
  set entry_net [odb::dbNet_create $block scan_in${chain}_buffered]
  port_buffer scan_in\[$chain\] $scan_in $entry_net
  set scan_out [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  port_buffer scan_out\[$chain\] [stitch $entry_net $flops] $scan_out
}

# Chains 2 and 3 take the north region's clk flops between tile 7 and their
# port buffer.
foreach segment [lrange $segments 2 end] {
  lassign $segment chain region flops
  set tile_net [[$top_tile findITerm scan_out\[$chain\]] getNet]
  set exit_buffer ""
  foreach iterm [$tile_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set exit_buffer [$iterm getInst]
    }
  }
  if {$exit_buffer eq "" || [llength [[[$exit_buffer findITerm Y] getNet] getBTerms]] == 0} {
    utl::error FLW 43 "tile 7's scan_out\[$chain\] does not reach its port buffer"
  }
  [$exit_buffer findITerm A] connect [stitch $tile_net $flops]
}

# Each segment is traced back from its end through the SI pins, as a shift
# would run it: every SDFH passes SI to QN inverted.
proc trace_back {net count} {
  set flops {}
  for {set index 0} {$index < $count} {incr index} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set flops [linsert $flops 0 [[$driver getInst] getName]]
    set net [[[$driver getInst] findITerm SI] getNet]
  }
  return $flops
}

set stitched [dict create]
set report [open $reports/scan_chains.txt w]
set summary [open $reports/scan_report.txt w]
puts $summary [format "%-6s %-7s %-6s %-22s %-22s %6s" chain clock region from to flops]
foreach segment $segments {
  lassign $segment chain region flops
  switch "$chain $region" {
    "4 south" - "5 south" {
      set end_net [[[$block findInst scan_out${chain}_buffer] findITerm A] getNet]
      set from scan_in\[$chain\]
      set to scan_out\[$chain\]
    }
    default {
      set exit_buffer [[[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput] getInst]
      set end_net [[$exit_buffer findITerm A] getNet]
      set from [$top_tile getName]/scan_out\[$chain\]
      set to scan_out\[$chain\]
    }
  }
  set traced [trace_back $end_net [llength $flops]]
  if {$traced ne [lmap inst $flops {$inst getName}]} {
    utl::error FLW 44 "chain $chain ($region): the traced order differs from the stitched one"
  }
  set last [lindex $flops end]
  if {[string match *.u_stage0 [$last getName]]} {
    utl::error FLW 45 "chain $chain ($region) ends on the synchroniser stage [$last getName]"
  }
  foreach inst $flops {
    dict incr stitched [$inst getName]
  }
  puts $summary [format "%-6d %-7s %-6s %-22s %-22s %6d" $chain [expr {$chain == 4 ? "pclk" : "clk"}] \
    $region $from $to [llength $flops]]
  set position 0
  foreach inst $flops {
    puts $report "$chain $region $position [$inst getName]"
    incr position
  }
}
close $report

# every scan flop on exactly one chain, the spares aside
set flops 0
set unstitched {}
set off_chain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[odb::dbStringProperty_find $inst spare_kind] ne "NULL" && [[$inst getMaster] isSequential]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr flops
    if {![dict exists $stitched [$inst getName]] || [dict get $stitched [$inst getName]] != 1} {
      lappend unstitched [$inst getName]
    }
  } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK"} {
    lappend off_chain [$inst getName]
  }
}
puts $summary "scan flops $flops, on chains [dict size $stitched], not on exactly one chain [llength $unstitched]"
puts $summary "off the chains: [lsort $off_chain], and $spare_flops spare flops"
close $summary
if {[llength $unstitched] > 0} {
  utl::error FLW 46 "flops not on exactly one chain: [lrange $unstitched 0 9]"
}
puts [exec cat $reports/scan_report.txt]

write_db $results/3_3_scan_stitch.odb
