# Metal-only changes on a routed database: each new gate of a netlist patch
# takes the nearest free spare of its function and domain, and only the
# touched nets are routed again. domain_of is set by the level's script.

set eco_touched {}
set eco_gates [dict create]
set eco_log {}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL" && ![$net isSpecial] && $net ni $eco_touched} {
    lappend eco_touched $net
  }
}

# A source is {pin INSTANCE PIN} (the net on that pin), {net NAME} or
# {gate NAME} (the output of a gate of this patch).
proc eco_source {source} {
  global eco_gates
  set block [ord::get_db_block]
  lassign $source kind first second
  switch $kind {
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        utl::error FLW 81 "patch names no instance $first"
      }
      set net [[$inst findITerm $second] getNet]
    }
    net {
      set net [$block findNet $first]
    }
    gate {
      set net [dict get $eco_gates $first]
    }
    default {
      utl::error FLW 82 "unknown source kind $kind"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 83 "source $source has no net"
  }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port that a clock net comes from, through buffers, inverters and
# clock gates
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
    }]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A spare is free while its output is open. A spare flop must also be on
# the clock that the patch asks for.
proc eco_free_spare {kind domain x y {clock ""}} {
  global domain_of
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst spare_kind]
    if {$property eq "NULL" || [$property getValue] ne $kind} {
      continue
    }
    if {[{*}$domain_of $inst] ne $domain} {
      continue
    }
    set used 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    if {$clock ne "" && [eco_clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
      continue
    }
    lassign [eco_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# name: the gate's name in the patch; kind: a spare kind (nand2, or2, ...);
# inputs: pin name and source pairs; loads: {INSTANCE PIN} pairs that the
# output takes over
proc eco_gate {name kind inputs loads} {
  global domain_of eco_gates eco_log
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the domain of the loads, and the centre of every pin the gate meets
  set domains {}
  set points {}
  set load_pins {}
  foreach load $loads {
    lassign $load inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 84 "patch names no instance $inst_name"
    }
    lappend load_pins [$inst findITerm $pin_name]
    lappend domains [{*}$domain_of $inst]
    lappend points [eco_centre $inst]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    utl::error FLW 85 "gate $name drives loads in several domains: $domains"
  }
  set domain [lindex $domains 0]
  # a flop names its clock by a register's CLK pin, and keeps its own
  set clock ""
  set input_nets {}
  foreach {pin source} $inputs {
    set net [eco_source $source]
    if {$pin eq "CLK"} {
      set clock [eco_clock_root $net]
      continue
    }
    lappend input_nets $pin $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_domain [{*}$domain_of [$driver getInst]]
      if {$driver_domain eq "VDD_XB" && $domain ne "VDD_XB"} {
        utl::error FLW 86 "gate $name in $domain takes [$net getName] straight from the VDD_XB cell [[$driver getInst] getName]"
      }
      lappend points [eco_centre [$driver getInst]]
    }
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]

  if {$kind eq "dff" && $clock eq ""} {
    utl::error FLW 80 "flop $name names no clock"
  }
  lassign [eco_free_spare $kind $domain $x $y $clock] spare distance
  if {$spare eq "NULL"} {
    utl::error FLW 87 "no free $kind spare in $domain for gate $name"
  }

  # inputs off the tie nets and onto the patch's nets, output onto the loads
  $spare setDoNotTouch 0
  foreach {pin net} $input_nets {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    eco_touch $tie
    $iterm connect $net
    eco_touch $net
  }
  set output [odb::dbNet_create $block eco_$name]
  foreach pin [$spare getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  foreach pin $load_pins {
    eco_touch [$pin getNet]
    $pin disconnect
    $pin connect $output
  }
  eco_touch $output
  $spare setDoNotTouch 1
  odb::dbStringProperty_create $spare eco_gate $name
  dict set eco_gates $name $output
  lappend eco_log [format "%-12s %-6s %-7s %-28s %7.2f um from the pins' centre" $name $kind $domain \
    [$spare getName] [expr {double($distance) / $dbu}]]
  return $spare
}

# The global router follows the edits from here on, so that it gives the
# touched nets new guides.
proc eco_begin {} {
  global_route -start_incremental
}

# The touched nets lose their wires, and the edited database is written with
# its DEF and the list of those nets; eco_held_route.py routes them with
# every other wire held. No cell moves, so the placement and fill stay as
# they were.
proc eco_release {results reports} {
  global eco_touched
  foreach net $eco_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_edit.rpt
  set out [open $results/5_eco_touched.txt w]
  foreach net $eco_touched {
    puts $out [$net getName]
  }
  close $out

  # the box that the router's check covers: every touched pin, 2 um round
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach net $eco_touched {
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      lappend boxes [$pin getBBox]
    }
  }
  set die [$block getDieArea]
  set out [open $results/5_eco_box.txt w]
  puts $out [list \
    [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin)}]]
  close $out
  write_db $results/5_eco_edit.odb
  write_def $results/5_eco_edit.def
}

proc eco_write_log {file} {
  global eco_log eco_touched
  set out [open $file w]
  puts $out "gate         kind   domain  spare"
  foreach line $eco_log {
    puts $out $line
  }
  puts $out "nets routed again: [llength $eco_touched]"
  close $out
  puts [exec cat $file]
}

# the spliced database, checked and written with its DEF and netlist
proc eco_finish {results reports} {
  if {![design_is_routed]} {
    utl::error FLW 89 "the design has unrouted nets"
  }
  check_placement -verbose
  check_antennas -report_file $reports/eco_antennas.rpt
  write_db $results/6_eco.odb
  write_def $results/6_eco.def
  write_verilog $results/6_eco.v
}
