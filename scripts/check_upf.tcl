set level $::env(UPF_LEVEL)
set upf_file $::env(UPF_FILE)
read_db $::env(UPF_ODB)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "UPF CHECK FAIL ($::level): [llength $::failures] findings"
    exit 1
  }
  puts "UPF CHECK PASS ($::level): [file tail $::upf_file] on [file tail $::env(UPF_ODB)]"
  exit 0
}

# OpenROAD's read_upf sources the file and has no supply commands, so these
# record the supplies, port states and power state table for the checks
# below. A command that OpenROAD does provide is left as it is.
set supply_ports {}
set supply_nets {}
set supply_connections {}
set domain_supply {}
set port_states {}
set power_tables {}
set pst_states {}

proc upf_options {command words allowed} {
  set name ""
  set options {}
  while {[llength $words] > 0} {
    set words [lassign $words word]
    if {[string index $word 0] eq "-"} {
      if {$word ni $allowed} {
        error "$command: unknown option $word"
      }
      set words [lassign $words value]
      dict lappend options $word $value
    } elseif {$name eq ""} {
      set name $word
    } else {
      error "$command: unexpected argument $word"
    }
  }
  if {$name eq ""} {
    error "$command: no name given"
  }
  return [list $name $options]
}

set supply_commands {
  create_supply_port {-direction -domain}
  create_supply_net {-domain -resolve}
  connect_supply_net {-ports}
  set_domain_supply_net {-primary_power_net -primary_ground_net}
  add_port_state {-state}
  create_pst {-supplies}
  add_pst_state {-pst -state}
}
dict for {command allowed} $supply_commands {
  if {[info commands $command] eq ""} {
    proc $command {args} "record_supply_command $command [list $allowed] {*}\$args"
  }
}

proc record_supply_command {command allowed args} {
  lassign [upf_options $command $args $allowed] name options
  switch $command {
    create_supply_port { lappend ::supply_ports $name }
    create_supply_net { lappend ::supply_nets $name }
    connect_supply_net {
      foreach port [join [dict get $options -ports]] {
        dict set ::supply_connections $port $name
      }
    }
    set_domain_supply_net {
      if {[lsort [dict keys $options]] ne {-primary_ground_net -primary_power_net}} {
        error "set_domain_supply_net $name: needs a primary power and a primary ground net"
      }
      dict set ::domain_supply $name [list [dict get $options -primary_power_net] [dict get $options -primary_ground_net]]
    }
    add_port_state {
      foreach state [dict get $options -state] {
        lassign $state state_name value
        if {[llength $state] != 2 || !([string is double -strict $value] || $value eq "off")} {
          error "add_port_state $name: a state is a name and a voltage or off, not {$state}"
        }
        dict set ::port_states $name $state_name $value
      }
    }
    create_pst { dict set ::power_tables $name [join [dict get $options -supplies]] }
    add_pst_state {
      dict set ::pst_states $name [list [dict get $options -pst] [join [dict get $options -state]]]
    }
  }
}

if {[catch {read_upf -file $upf_file} message]} {
  fail "read_upf $upf_file: $message"
  finish
}

# supplies against the layout's supply nets
set layout_supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    dict set layout_supplies [$net getName] [$net getSigType]
  }
}
if {[lsort $supply_nets] ne [lsort [dict keys $layout_supplies]]} {
  fail "supply nets [lsort $supply_nets] in the UPF, [lsort [dict keys $layout_supplies]] in the layout"
}
foreach net $supply_nets {
  set port [lsearch -inline [dict keys $supply_connections] $net]
  if {$port eq "" || $port ni $supply_ports || [dict get $supply_connections $port] ne $net} {
    fail "supply net $net has no supply port of its own name"
  }
  if {[$block findBTerm $net] eq "NULL"} {
    fail "supply $net has no pin in the layout"
  }
}

# domains and their supplies
set domains {}
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [$domain getElements]
}
if {[lsort [dict keys $domains]] ne {PD_AON PD_XB}} {
  fail "domains [lsort [dict keys $domains]], expected PD_AON and PD_XB"
}
foreach domain [dict keys $domains] {
  if {![dict exists $domain_supply $domain]} {
    fail "domain $domain has no primary supply"
    continue
  }
  lassign [dict get $domain_supply $domain] power ground
  foreach {net type} [list $power POWER $ground GROUND] {
    if {![dict exists $layout_supplies $net] || [dict get $layout_supplies $net] ne $type} {
      fail "domain $domain: $net is not a $type net of the layout"
    }
  }
}
if {[llength [dict get $domains PD_AON]] > 0} {
  fail "PD_AON has elements ([dict get $domains PD_AON]); it is the top scope"
}
set xb_units {}
set xb_tiles {}
foreach element [dict get $domains PD_XB] {
  if {![regexp {^(u_tile[0-7])/(\S+)$} $element -> tile unit]} {
    fail "PD_XB element $element is not a unit of a tile instance"
    continue
  }
  dict lappend xb_units $tile $unit
  lappend xb_tiles $tile
}
set xb_tiles [lsort -unique $xb_tiles]
if {$xb_tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}} {
  fail "PD_XB covers tiles $xb_tiles, expected u_tile0 to u_tile7"
}
set units [lsort [dict get $xb_units u_tile0]]
dict for {tile tile_units} $xb_units {
  if {[lsort $tile_units] ne $units} {
    fail "PD_XB has units [lsort $tile_units] in $tile and $units in u_tile0"
  }
}
if {![dict exists $domain_supply PD_AON] || ![dict exists $domain_supply PD_XB]} {
  finish
}
lassign [dict get $domain_supply PD_AON] aon_power aon_ground
lassign [dict get $domain_supply PD_XB] xb_power xb_ground

# Power states: the always-on rail and the ground are never off, and the
# table has exactly the two states that the power-down simulation steps
# through, both rails on and VDD_XB alone off.
proc off_state {port} {
  foreach {name value} [dict get $::port_states $port] {
    if {$value eq "off"} {
      return 1
    }
  }
  return 0
}
foreach net $supply_nets {
  if {![dict exists $port_states $net]} {
    fail "supply $net has no port state"
  }
}
if {[dict exists $port_states $aon_power] && [off_state $aon_power]} {
  fail "$aon_power, the supply of PD_AON, has an off state"
}
if {[dict exists $port_states $xb_power] && ![off_state $xb_power]} {
  fail "$xb_power, the supply of PD_XB, has no off state"
}
if {[dict size $power_tables] != 1} {
  fail "[dict size $power_tables] power state tables, expected one"
} else {
  set table [lindex [dict keys $power_tables] 0]
  set table_supplies [dict get $power_tables $table]
  if {[lsort $table_supplies] ne [lsort $supply_nets]} {
    fail "power state table $table has supplies $table_supplies, not [lsort $supply_nets]"
  }
  set combinations {}
  dict for {state entry} $pst_states {
    lassign $entry pst values
    if {$pst ne $table || [llength $values] != [llength $table_supplies]} {
      fail "power state $state does not give one state of each supply of $table"
      continue
    }
    set combination {}
    foreach supply $table_supplies value $values {
      if {![dict exists $port_states $supply $value]} {
        fail "power state $state: $supply has no state $value"
        continue
      }
      if {$supply ni [list $aon_power $xb_power]} {
        continue
      }
      lappend combination [expr {[dict get $port_states $supply $value] eq "off" ? "off" : "on"}]
    }
    lappend combinations $combination
    puts "power state $state: $table_supplies [join $values " "]"
  }
  if {[lsort $combinations] ne [lsort {{on on} {on off}}]} {
    fail "power states give ($aon_power, $xb_power) as [lsort $combinations], expected on with $xb_power on and off"
  }
}

# isolation strategies: one for each tile's outputs, clamped to 0 in the
# parent, with a kit cell
set isolation_signals {}
set isolation_masters {}
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  set domain [$isolation getPowerDomain]
  if {$domain eq "NULL" || [$domain getName] ne "PD_XB"} {
    fail "isolation $name is not on PD_XB"
    continue
  }
  set fields [list [$isolation getAppliesTo] [$isolation getClampValue] [$isolation getIsolationSense] [$isolation getLocation]]
  if {$fields ne {outputs 0 low parent}} {
    fail "isolation $name: applies to, clamp value, sense and location are $fields, expected outputs 0 low parent"
  }
  set cells [$isolation getIsolationCells]
  if {[llength $cells] == 0 || "NULL" in $cells} {
    fail "isolation $name names no cell of the kit"
  }
  foreach cell $cells {
    if {$cell ne "NULL"} {
      lappend isolation_masters [$cell getName]
    }
  }
  set signal [$isolation getIsolationSignal]
  if {![regexp {^(u_tile[0-7])/(\S+)$} $signal -> tile net]} {
    fail "isolation $name: signal $signal is not a net of a tile"
    continue
  }
  dict set isolation_signals $tile $net
}
set isolation_masters [lsort -unique $isolation_masters]
if {[lsort [dict keys $isolation_signals]] ne $xb_tiles} {
  fail "isolation covers tiles [lsort [dict keys $isolation_signals]], PD_XB $xb_tiles"
}
if {[llength [lsort -unique [dict values $isolation_signals]]] != 1} {
  fail "the tiles' isolation signals differ: [dict values $isolation_signals]"
}
set isolation_net [lindex [dict values $isolation_signals] 0]

proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc leaf_insts {modinst} {
  set insts [[$modinst getMaster] getInsts]
  foreach child [[$modinst getMaster] getChildren] {
    lappend insts {*}[leaf_insts $child]
  }
  return $insts
}

# the net ahead of any buffers that repair put on it
proc buffered_from {net} {
  while {$net ne "" && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [lindex $inputs 0]
  }
  return "NULL"
}

proc inside {inst box} {
  set bbox [$inst getBBox]
  return [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]
    && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
}

if {$level eq "tile"} {
  # PD_XB against the fence: every cell of its units in the fence group, on
  # its supply, and every other fence cell a buffer, an inverter or a
  # physical cell
  set region [$block findRegion XB]
  set group [$block findGroup XB]
  if {$region eq "NULL" || $group eq "NULL"} {
    fail "the tile has no fence"
    finish
  }
  set fence [lindex [$region getBoundaries] 0]
  set xb_cells {}
  foreach unit $units {
    set modinst [[$block getTopModule] findModInst $unit]
    if {$modinst eq "NULL"} {
      fail "PD_XB unit $unit is not an instance of the tile"
      continue
    }
    set cells [leaf_insts $modinst]
    set misplaced {}
    foreach inst $cells {
      dict set xb_cells [$inst getName] 1
      if {[$inst getGroup] ne $group || ![inside $inst $fence] || [supply_of $inst] ne $xb_power} {
        lappend misplaced [$inst getName]
      }
    }
    if {[llength $misplaced] > 0} {
      fail "[llength $misplaced] of [llength $cells] cells of $unit are outside the fence or not on $xb_power, first [lindex $misplaced 0]"
    } else {
      puts "PD_XB unit $unit: [llength $cells] cells in the fence on $xb_power"
    }
  }
  set buffers 0
  set physical 0
  set spares 0
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set in_fence [expr {[$inst getGroup] eq $group || [inside $inst $fence]}]
    set supply [supply_of $inst]
    if {[dict exists $xb_cells $name]} {
      continue
    }
    if {$in_fence} {
      set master [$inst getMaster]
      set spare [expr {[odb::dbStringProperty_find $inst spare_kind] ne "NULL"}]
      if {$spare && $supply eq $xb_power} {
        incr spares
      } elseif {[$master getType] eq "CORE" && ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        lappend strays "$name ([$master getName])"
      } elseif {$supply ne $xb_power && $supply ne ""} {
        lappend strays "$name (on $supply)"
      } elseif {[$master getType] eq "CORE"} {
        incr buffers
      } else {
        incr physical
      }
    } elseif {$supply eq $xb_power} {
      lappend strays "$name (outside the fence on $supply)"
    } elseif {$supply ne $aon_power && $supply ne ""} {
      lappend strays "$name (on $supply)"
    }
  }
  if {[llength $strays] > 0} {
    fail "[llength $strays] cells break the domain split, first [lrange $strays 0 4]"
  }
  puts "fence: [dict size $xb_cells] cells of the PD_XB units, $buffers buffers and inverters, $spares spare cells on VDD_XB, $physical physical cells; every other cell on $aon_power"

  # Isolation against the clamps. Every net from the fence to the rest of
  # the tile ends at a clamp cell's data pin, and each clamp is enabled by
  # the isolation signal or by a gate that it feeds (the scan exits).
  set signal_net [$block findNet $isolation_net]
  if {$signal_net eq "NULL"} {
    fail "isolation signal $isolation_net is not a net of the tile"
  }
  set clamps 0
  set by_signal 0
  set open_leaks {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getGroup] ne $group} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend open_leaks "[$net getName] (to a pin)"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [$inst getGroup] eq $group || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] getName] ni $isolation_masters} {
        lappend open_leaks "[$net getName] to [$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      incr clamps
      set enable ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && $other ne $iterm} {
          set enable [$other getNet]
        }
      }
      set enable [buffered_from $enable]
      if {$enable eq $signal_net} {
        incr by_signal
        continue
      }
      set gate [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
      set fed 0
      if {$gate ne "NULL"} {
        foreach input [[$gate getInst] getITerms] {
          if {[$input isInputSignal] && [buffered_from [$input getNet]] eq $signal_net} {
            set fed 1
          }
        }
      }
      if {!$fed} {
        lappend open_leaks "[$inst getName] not enabled by $isolation_net"
      }
    }
  }
  if {[llength $open_leaks] > 0} {
    fail "[llength $open_leaks] fence outputs are not isolated as the UPF states, first [lrange $open_leaks 0 4]"
  }
  puts "isolation: $clamps fence outputs into [join $isolation_masters ", "] clamps, $by_signal enabled by $isolation_net and [expr {$clamps - $by_signal}] by a gate of it"
} else {
  # the slice: every tile of PD_XB placed, with its supply pins on the
  # domains' nets, and the bump map on the UPF's supplies
  foreach tile $xb_tiles {
    set inst [$block findInst $tile]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "eland_tile"} {
      fail "$tile is not an eland_tile instance of the slice"
      continue
    }
    foreach net [list $aon_power $xb_power $aon_ground $xb_ground] {
      set iterm [$inst findITerm $net]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        fail "$tile: supply pin $net is not on net $net"
      }
    }
  }
  set tiles 0
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eland_tile"} {
      incr tiles
      continue
    }
    set supply [supply_of $inst]
    if {$supply ne "" && $supply ne $aon_power} {
      lappend wrong "[$inst getName] (on $supply)"
    }
  }
  if {$tiles != [llength $xb_tiles]} {
    fail "$tiles tile instances in the slice, [llength $xb_tiles] in PD_XB"
  }
  if {[llength $wrong] > 0} {
    fail "[llength $wrong] cells of the slice are not on $aon_power, first [lrange $wrong 0 4]"
  }
  puts "slice: $tiles tiles with $aon_power, $xb_power and $aon_ground on their pins, own cells on $aon_power"

  set bump_nets {}
  set net_column -1
  set source [open $::env(UPF_BUMPS)]
  foreach line [split [read $source] "\n"] {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    if {[string match bump,* $line]} {
      set net_column [lsearch -exact [split $line ","] net]
      continue
    }
    if {$net_column < 0} {
      fail "the bump map has no net column before its first bump"
      break
    }
    dict incr bump_nets [lindex [split $line ","] $net_column]
  }
  close $source
  if {[lsort [dict keys $bump_nets]] ne [lsort $supply_nets]} {
    fail "the bump map feeds [lsort [dict keys $bump_nets]], the UPF has [lsort $supply_nets]"
  }
  puts "bump map: [join [lmap {net count} $bump_nets {list $net $count}] ", "]"
}

finish
