read_db $::env(TILE_CHECK_ODB)
if {[info exists ::env(TILE_CHECK_CASE)]} {
  source $::env(TILE_CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion XB] getBoundaries] 0]
set group [$block findGroup XB]
check [expr {abs([$die dx] - [$die dy]) <= 0.02 * [$die dx]}] \
  [format "tile square within 2%%: %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
check [expr {[[$block findRegion XB] getRegionType] eq "EXCLUSIVE"}] "fence is an exclusive region"
check [expr {abs(([$fence xMin] + [$fence xMax]) - ([$core xMin] + [$core xMax])) <= round(0.108 * $dbu)
    && abs(([$fence yMin] + [$fence yMax]) - ([$core yMin] + [$core yMax])) <= round(0.54 * $dbu)}] "fence is central"

# utilisation of the core, the fence and the ring, each near 52%
set fence_rows 0.0
set ring_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
      && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
    set fence_rows [expr {$fence_rows + $area}]
  } else {
    set ring_rows [expr {$ring_rows + $area}]
  }
}

set fence_cells 0.0
set ring_cells 0.0
set stray {}
set outside {}
set wrong_supply {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
    && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
  if {$inside} {
    set fence_cells [expr {$fence_cells + $area}]
  } else {
    set ring_cells [expr {$ring_cells + $area}]
  }
  set member [expr {[$inst getGroup] eq $group}]
  if {$member && !$inside} {
    lappend outside [$inst getName]
  }
  if {!$member && $inside && [$master getType] ne "CORE_WELLTAP"} {
    lappend stray [$inst getName]
  }
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL"} {
    set net [expr {[$supply getNet] eq "NULL" ? "none" : [[$supply getNet] getName]}]
    if {$net ne [expr {$inside ? "VDD_XB" : "VDD"}]} {
      lappend wrong_supply "[$inst getName] ($net)"
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set core_percent [expr {100 * ($fence_cells + $ring_cells) / $core_area}]
set fence_percent [expr {100 * $fence_cells / $fence_rows}]
set ring_percent [expr {100 * $ring_cells / $ring_rows}]
check [near $core_percent 52 5] [format "core utilisation %.1f%% near 52%%" $core_percent]
check [near $fence_percent 52 5] [format "fence utilisation %.1f%% near 52%%" $fence_percent]
check [near $ring_percent 52 5] [format "ring utilisation %.1f%% near 52%%" $ring_percent]
check [expr {[llength $outside] == 0}] "every fence member inside the fence ([llength $outside] outside: [lrange $outside 0 4])"
check [expr {[llength $stray] == 0}] "no other cell inside the fence ([llength $stray] inside: [lrange $stray 0 4])"
check [expr {[llength $wrong_supply] == 0}] "fence cells on VDD_XB, the rest on VDD ([llength $wrong_supply] wrong: [lrange $wrong_supply 0 4])"

# the fence holds the crossbar and the slot tables
set missing 0
set found 0
foreach modinst [$block getModInsts] {
  set module [lindex [split [[$modinst getMaster] getName] "$"] 0]
  if {$module in {eland_xbar eland_slot_table}} {
    foreach inst [[$modinst getMaster] getInsts] {
      incr found
      if {[$inst getGroup] ne $group} {
        incr missing
      }
    }
  }
}
check [expr {$found > 0 && $missing == 0}] \
  "crossbar and slot-table cells all in the fence group ($found found, $missing not)"

# supply straps: none of VDD over the fence, none of VDD_XB beyond the fence
# and the two-row gap that separates it from the ring
proc shapes_over {net_name box want_inside {margin 0}} {
  global block
  set found 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set overlaps [expr {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]
        && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]}]
      set within [expr {[$shape xMin] >= [$box xMin] - $margin && [$shape xMax] <= [$box xMax] + $margin
        && [$shape yMin] >= [$box yMin] - $margin && [$shape yMax] <= [$box yMax] + $margin}]
      if {($want_inside && !$within) || (!$want_inside && $overlaps)} {
        incr found
      }
    }
  }
  return $found
}
check [expr {[shapes_over VDD $fence 0] == 0}] "no VDD shape over the fence ([shapes_over VDD $fence 0] found)"
set gap [expr {round(0.54 * $dbu)}]
check [expr {[shapes_over VDD_XB $fence 1 $gap] == 0}] \
  "no VDD_XB shape beyond the fence and its gap ([shapes_over VDD_XB $fence 1 $gap] found)"
foreach net {VDD VDD_XB VSS} {
  set layers {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  check [expr {[dict keys $layers] eq "M6"}] "$net pins on M6 only ([dict keys $layers])"
}

# routing layers: the flow's settings and the database
lassign [split $::env(TILE_SIGNAL_LAYERS) -] signal_low signal_high
lassign [split $::env(TILE_CLOCK_LAYERS) -] clock_low clock_high
set allowed {M1 M2 M3 M4 M5 M6}
check [expr {$signal_low in $allowed && $signal_high in $allowed && $clock_low in $allowed && $clock_high in $allowed}] \
  "flow routes signals on $signal_low-$signal_high and clocks on $clock_low-$clock_high, within M1-M6"
set high 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > 6} {
        incr high
      }
    }
  }
}
check [expr {$high == 0}] "no shape above M6 ($high found)"

# pins by side and layer
proc pin_of {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc side_of {pin} {
  global die
  lassign $pin layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return "west $layer" }
  if {$x1 == [$die xMax]} { return "east $layer" }
  if {$y0 == [$die yMin]} { return "south $layer" }
  if {$y1 == [$die yMax]} { return "north $layer" }
  return "inside $layer"
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    w_* { set want "west M4" }
    e_* { set want "east M4" }
    n_* - chain_out_* - resp_in_* - scan_out* { set want "north M5" }
    default { set want "south M5" }
  }
  set pin [pin_of $name]
  if {$pin eq {} || [side_of $pin] ne $want} {
    lappend misplaced "$name ([expr {$pin eq {} ? "no single pin" : [side_of $pin]}], want $want)"
  }
}
check [expr {[llength $misplaced] == 0}] "every pin on its side and layer ([llength $misplaced] not: [lrange $misplaced 0 3])"

# north and south mirrored: each north pin at the x of its south counterpart
set pairs {n_out_ s_in_ n_in_ s_out_ n_seg_out s_seg_in n_seg_in s_seg_out chain_out_ chain_in_ resp_in_ resp_out_ scan_out scan_in}
set unmatched {}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {north south} $pairs {
    if {[string first $north $name] == 0} {
      set partner $south[string range $name [string length $north] end]
      set a [pin_of $name]
      set b [pin_of $partner]
      if {$a eq {} || $b eq {} || [lindex $a 1] != [lindex $b 1] || [lindex $a 3] != [lindex $b 3]} {
        lappend unmatched "$name/$partner"
      } else {
        incr matched
      }
      break
    }
  }
}
check [expr {[llength $unmatched] == 0 && $matched > 0}] \
  "north and south pins mirrored ($matched pairs, [llength $unmatched] not: [lrange $unmatched 0 3])"

set clock [pin_of clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
check [expr {$clock ne {} && [side_of $clock] eq "south M5"
    && abs(([lindex $clock 1] + [lindex $clock 3]) / 2.0 - $middle) <= 0.048 * $dbu}] \
  "clock pin at the middle of the south edge"

# spares: 9 islands in the fence and 12 in the ring, each on its domain's
# supply, with every input tied and every output open, 1 to 2% of the area
set islands [dict create]
set spare_area 0.0
set spare_faults {}
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst spare_kind] eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  set island [join [lrange [split [$inst getName] _] 0 1] _]
  set domain [expr {[$inst getGroup] eq $group ? "fence" : "ring"}]
  dict set islands $island $domain
  if {[string index $island 6] ne [string index $domain 0]} {
    lappend spare_faults "[$inst getName] in the $domain"
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"
        && ($net eq "NULL" || ![string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]])} {
      lappend spare_faults "[$inst getName]/[[$pin getMTerm] getName] not tied low"
    }
    if {[$pin isOutputSignal] && ![string match TIE* [$master getName]] && $net ne "NULL"} {
      lappend spare_faults "[$inst getName]/[[$pin getMTerm] getName] not open"
    }
  }
}
set fence_islands [llength [lsearch -all [dict values $islands] fence]]
set ring_islands [llength [lsearch -all [dict values $islands] ring]]
set spare_percent [expr {100 * $spare_area / ($fence_cells + $ring_cells)}]
check [expr {$fence_islands == 9 && $ring_islands == 12}] "spare islands: $fence_islands in the fence, $ring_islands in the ring"
check [expr {$spare_percent >= 1.0 && $spare_percent <= 2.0}] [format "spare cells %.2f%% of the cell area" $spare_percent]
check [expr {[llength $spare_faults] == 0}] "spares tied, open and in their domain ([llength $spare_faults] not: [lrange $spare_faults 0 3])"

# scan: every flop a scan flop, the reset synchronisers aside, and every
# inferred clock gate's test enable driven
set plain {}
set tied {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![string match SDF* $master]
      && ![string match DFFASRHQN* $master] && ![string match ICG* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
  if {[string match ICG* $master]} {
    set driver [[[$inst findITerm SE] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend tied [$inst getName]
    }
  }
}
check [expr {[llength $plain] == 0}] "every flop but the reset synchronisers a scan flop ([llength $plain] not: [lrange $plain 0 3])"
check [expr {[llength $tied] == 0}] "no clock gate with its test enable tied ([llength $tied] tied)"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
