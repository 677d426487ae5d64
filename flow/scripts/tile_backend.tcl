# From the clock tree on, the tile is timed and repaired at the slow and the
# fast corner together, so the libraries are read per corner here and
# tile_load.tcl reads none of its own.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(TILE_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TILE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::env(TILE_LIBS) {}
source [file dirname [info script]]/tile_load.tcl

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read after parasitics exist. The flow leaves scan_en
# and test_mode free, so that shift paths are repaired too.
proc read_built_sdc {parasitics} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
}

# Fill and decap cells take the supply of the area they stand in.
proc connect_fill_supply {} {
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion XB] getBoundaries] 0]
  set fence_supply [$block findNet VDD_XB]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
        && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
      [$inst findITerm VDD] connect $fence_supply
      incr count
    }
  }
  return $count
}

# Clock buffers by domain: those below the XB clock gate belong to the fence
# group, on VDD_XB, and stand inside the fence; every other one stands
# outside it, on VDD. Returns the two counts and fails on a misplaced one.
proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      dict set cells [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $cells]
}

proc check_clock_domains {} {
  set block [ord::get_db_block]
  set group [$block findGroup XB]
  set fence [lindex [[$block findRegion XB] getBoundaries] 0]
  set fence_count 0
  set ring_count 0
  set wrong {}
  foreach inst [clock_cells] {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
      && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
    set member [expr {[$inst getGroup] eq $group}]
    set supply [[[$inst findITerm VDD] getNet] getName]
    if {$member && $inside && $supply eq "VDD_XB"} {
      incr fence_count
    } elseif {!$member && !$inside && $supply eq "VDD"} {
      incr ring_count
    } else {
      lappend wrong "[$inst getName] (group [expr {$member ? "XB" : "none"}], inside $inside, $supply)"
    }
  }
  puts "clock buffers: $fence_count in the fence on VDD_XB, $ring_count in the ring on VDD"
  if {[llength $wrong] > 0} {
    error "clock buffers in the wrong domain: [lrange $wrong 0 9]"
  }
  return [list $fence_count $ring_count]
}


# The tree builder places the branch points of the ring's tree at the middle
# of their sinks, which is often inside the fence. Each always-on cell found
# there moves to the nearest point of the ring, beyond the gap between the
# two domains, before legalisation, which would otherwise fail to find room
# within its displacement limit or scatter the fence's cells.
proc move_out_of_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup XB]
  set fence [lindex [[$block findRegion XB] getBoundaries] 0]
  set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set x0 [expr {[$fence xMin] - $gap}]
  set x1 [expr {[$fence xMax] + $gap}]
  set y0 [expr {[$fence yMin] - $gap}]
  set y1 [expr {[$fence yMax] + $gap}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq $group || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$box getDX]
    set height [$box getDY]
    if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
      continue
    }
    set distances [list [expr {$x + $width - $x0}] west [expr {$x1 - $x}] east \
      [expr {$y + $height - $y0}] south [expr {$y1 - $y}] north]
    switch [lindex [lsort -stride 2 -index 0 -integer $distances] 1] {
      west { set x [expr {$x0 - $width}] }
      east { set x $x1 }
      south { set y [expr {$y0 - $height}] }
      north { set y $y1 }
    }
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

# A clock gate that drives many registers, or registers far apart, is cloned
# so that each gate drives a handful of nearby registers straight from its
# output, like a leaf buffer of the tree. Each clone takes the gate's clock,
# enable and test enable, its module and its group. The fallback readback
# words have registers all round the ring, so their sinks are split into the
# eighths of the ring around the tile's centre. The slot tables' registers
# sit together, so their sinks are split into quadrants around their own
# middle. Returns the number of clones.
proc sink_points {gate} {
  set points {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set box [[$sink getInst] getBBox]
      lappend points [list $sink [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return $points
}

proc split_by_angle {points centre_x centre_y sectors} {
  set pi 3.141592653589793
  set groups [dict create]
  foreach point $points {
    lassign $point sink x y
    set angle [expr {atan2($y - $centre_y, $x - $centre_x) + $pi}]
    dict lappend groups [expr {int($angle / (2 * $pi / $sectors)) % $sectors}] $point
  }
  return [dict values $groups]
}

proc clone_clock_gate {gate groups} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set index 0
  foreach members $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members])}]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
      if {[$gate getModule] ne "NULL"} {
        [$gate getModule] addInst $clone
      }
      if {[$gate getGroup] ne "NULL"} {
        [$gate getGroup] addInst $clone
      }
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_clone$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        [lindex $member 0] connect $net
      }
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
  return [expr {$index - 1}]
}

proc clone_clock_gates {xb_gate} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || $gate eq $xb_gate} {
      continue
    }
    set points [sink_points $gate]
    if {[$gate getGroup] eq "NULL"} {
      set groups [split_by_angle $points $centre_x $centre_y 8]
    } else {
      set middle_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set middle_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
      set groups [split_by_angle $points $middle_x $middle_y 4]
    }
    incr clones [clone_clock_gate $gate $groups]
  }
  return $clones
}

# Clock arrival at every register, midway between early and late, by domain
# and kind (gated straight from a clock gate or from a buffer), at each
# corner in ps. The figures come from the procedure that the constraints source
# for their port budgets.
proc clock_summary {file} {
  set block [ord::get_db_block]
  set group [$block findGroup XB]
  set all [dict get [::clock_arrival::latencies] clk]
  set stats [dict create]
  dict for {pin corners} $all {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set domain [expr {[$inst getGroup] eq $group ? "fence" : "ring"}]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set kind [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? "gated" : "buffered"}]
    dict for {corner seconds} $corners {
      set time [expr {$seconds * 1e12}]
      foreach key [list "$corner $domain $kind" "$corner all registers"] {
        if {![dict exists $stats $key]} {
          dict set stats $key [list $time $time 0.0 0]
        }
        lassign [dict get $stats $key] low high sum count
        dict set stats $key [list [expr {min($low, $time)}] [expr {max($high, $time)}] [expr {$sum + $time}] [expr {$count + 1}]]
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-24s %6s %8s %8s %8s %8s" "corner group" registers "min ps" "max ps" "mean ps" "skew ps"]
  foreach key [lsort [dict keys $stats]] {
    lassign [dict get $stats $key] low high sum count
    puts $out [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $key $count $low $high [expr {$sum / $count}] [expr {$high - $low}]]
  }
  close $out
  puts [exec cat $file]
}

# Setup and hold at both corners, cells, area and utilisation of the core
proc stage_summary {stage file} {
  set block [ord::get_db_block]
  set group [$block findGroup XB]
  set out [open $file w]
  puts $out "stage $stage"
  foreach corner {slow fast} {
    puts $out [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -scene $corner]]
    puts $out [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $out [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -scene $corner]]
    puts $out [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -scene $corner]]
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set area 0.0
  set cells 0
  set fence_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    set area [expr {$area + $cell_area}]
    if {[$inst getGroup] eq $group} {
      set fence_area [expr {$fence_area + $cell_area}]
    }
    incr cells
  }
  set core [$block getCoreArea]
  puts $out [format "cells %d" $cells]
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "fence_cell_area_um2 %.1f" $fence_area]
  puts $out [format "core_utilisation_pct %.1f" [expr {100 * $area * $dbu2 / ([$core dx] * double([$core dy]))}]]
  close $out
  puts [exec cat $file]
}
