# Spare cells for metal-only changes. An island holds the mix below; its
# inputs are tied low by two TIELO cells and its outputs are left open. The
# gates and tie nets are dont_touch, so repair and resizing leave them. The
# flop is clocked from the island's own clock net and is not dont_touch,
# because a dont_touch flop stops the tree builder; it stays off the scan
# chains with SE, SI and D tied low. global_connect skips dont_touch
# cells, so each cell is put on its supply here.

# kind, master stem, count
set spare_mix {
  inv   INVx2   2
  buf   BUFx2   2
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  and2  AND2x2  1
  or2   OR2x2   1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  xor2  XOR2x1  1
  dff   SDFHx1  1
  tiehi TIEHIx1 1
}

proc spare_row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Cells are set down in two rows around the island's centre; detailed
# placement then legalises them next to it.
proc add_spare_island {name x y vt group clock_net with_flop supply} {
  global spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  foreach {kind stem count} $spare_mix {
    if {$kind eq "dff" && !$with_flop} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${name}_$kind$index [$db findMaster ${stem}_ASAP7_75t_$vt] $kind]
    }
  }
  foreach index {0 1} {
    lappend cells [list ${name}_tie$index [$db findMaster TIELOx1_ASAP7_75t_$vt] tie]
  }

  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  set row [spare_row_at $block $x $y]
  if {$row eq "NULL"} {
    utl::error FLW 71 "no row under spare island $name"
  }
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set half [expr {$width / 2}]
  set start [expr {$x - $half / 2}]
  set start [expr {[[$row getBBox] xMin] + ($start - [[$row getBBox] xMin]) / $site * $site}]
  set base_y [[$row getBBox] yMin]

  set insts {}
  set offset 0
  set level 0
  foreach cell $cells {
    lassign $cell inst_name master kind
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set row_here [spare_row_at $block $x [expr {$base_y + $level * $height}]]
    $inst setOrient [expr {$row_here eq "NULL" ? [$row getOrient] : [$row_here getOrient]}]
    $inst setLocation [expr {$start + $offset}] [expr {$base_y + $level * $height}]
    $inst setPlacementStatus PLACED
    odb::dbStringProperty_create $inst spare_kind $kind
    [$inst findITerm VDD] connect [$block findNet $supply]
    [$inst findITerm VSS] connect [$block findNet VSS]
    lappend insts $inst
    incr offset [$master getWidth]
    if {$level == 0 && $offset >= $half} {
      set level 1
      set offset 0
    }
  }

  # inputs to the two tie nets in turn; the flop's clock to the island's clock
  set ties {}
  foreach index {0 1} {
    set net [odb::dbNet_create $block ${name}_tie$index]
    [[$block findInst ${name}_tie$index] findITerm L] connect $net
    lappend ties $net
  }
  set turn 0
  foreach inst $insts {
    if {[odb::dbStringProperty_find $inst spare_kind] ne "NULL"
        && [[odb::dbStringProperty_find $inst spare_kind] getValue] eq "tie"} {
      $inst setDoNotTouch 1
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
        $pin connect $clock_net
      } else {
        $pin connect [lindex $ties [expr {$turn % 2}]]
        incr turn
      }
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  return $insts
}

proc spare_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbStringProperty_find $inst spare_kind] ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc is_spare {inst} {
  return [expr {[odb::dbStringProperty_find $inst spare_kind] ne "NULL"}]
}

# Largest Manhattan distance from a register to the nearest island of its
# own domain. domain_of maps an instance to its domain name.
proc spare_report {file domain_of} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set islands [dict create]
  foreach inst [spare_insts] {
    set island [join [lrange [split [$inst getName] _] 0 1] _]
    lassign [$inst getLocation] x y
    dict lappend islands $island [list $x $y [$inst getMaster] [{*}$domain_of $inst]]
  }
  set centres [dict create]
  set area 0.0
  set cells 0
  foreach island [dict keys $islands] {
    set sum_x 0
    set sum_y 0
    foreach cell [dict get $islands $island] {
      lassign $cell x y master domain
      incr sum_x $x
      incr sum_y $y
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cells
    }
    set count [llength [dict get $islands $island]]
    dict lappend centres $domain [list $island [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set total_area 0.0
  set worst [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set total_area [expr {$total_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isSequential] || [is_spare $inst]} {
      continue
    }
    set domain [{*}$domain_of $inst]
    if {![dict exists $centres $domain]} {
      utl::error FLW 72 "no spare island in domain $domain for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach centre [dict get $centres $domain] {
      set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $centre 0]]
      }
    }
    if {![dict exists $worst $domain] || [lindex $best 0] > [lindex [dict get $worst $domain] 0]} {
      dict set worst $domain [list {*}$best [$inst getName]]
    }
  }

  set fp [open $file w]
  puts $fp [format "spare_islands %d" [dict size $islands]]
  puts $fp [format "spare_cells %d" $cells]
  puts $fp [format "spare_area_um2 %.2f" $area]
  puts $fp [format "spare_share_pct %.2f" [expr {100.0 * $area / $total_area}]]
  foreach domain [lsort [dict keys $centres]] {
    lassign [dict get $worst $domain] distance island register
    puts $fp [format "domain %s islands %d farthest_register_um %.2f register %s island %s" $domain \
      [llength [dict get $centres $domain]] [expr {double($distance) / $dbu}] $register $island]
  }
  close $fp
}
