# Threshold trim of the routed tile: the ECO's database after its routing,
# with threshold voltage swaps only. The kit's cells of one function and size
# share their outline and pins across thresholds, so a swap moves no cell and
# no wire, and the extraction of the routed tile stays valid after it. The
# ECO itself chooses its edits before its routing, and a port path of grade 2
# then came out 0.5 ps short at sign-off (run T12); this stage times the
# routed wires themselves.
#
# Sessions: one for each functional mode (TILE_TRIM_MODE func, func_xboff),
# each taking the earlier sessions' swaps first and writing its own, then
# one (apply) that applies them all and writes the database.
source [file dirname [info script]]/tile_backend.tcl
load_stage 5_eco.odb 0
set block [ord::get_db_block]
set db [ord::get_db]
set mode $::env(TILE_TRIM_MODE)

# Targets in ps at SS (setup) and FF (hold). This session loads both corners,
# and its port paths read up to 2 ps away from sign-off's sessions of one
# corner each; the 3 ps asked of setup cover that. Hold keeps the ECO's
# 7 ps, or what a pin had if that was less.
set setup_target $::env(TILE_TRIM_SETUP_TARGET)
set hold_target 7.0

set spef $results/5_trim.spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
if {$mode eq "apply"} {
  read_sdc $::env(TILE_SDC)
} else {
  read_sdc [file dirname $::env(TILE_SDC)]/eland_tile_$mode.sdc
}
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set edits {}

proc apply_swaps {file} {
  global block db
  set count 0
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[lindex $line 0] eq "swap"} {
      [$block findInst [lindex $line 1]] swapMaster [$db findMaster [lindex $line 2]]
      incr count
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in [file tail $file]: $line"
    }
  }
  close $source
  return $count
}

foreach name $::env(TILE_TRIM_SWAPS) {
  if {![file exists $reports/$name]} {
    error "swap list $reports/$name is missing"
  }
  puts "swaps applied from $name: [apply_swaps $reports/$name]"
}

if {$mode eq "apply"} {
  write_db $results/5_trim.odb
  stage_summary 5_trim $reports/5_trim_summary.txt
  exit
}

stage_summary 5_trim_${mode}_before $reports/5_trim_${mode}_before.txt

# the next faster master of the same function and size, or NULL
proc faster_master {inst steps} {
  global db
  set name [[$inst getMaster] getName]
  foreach {from to} $steps {
    if {[regexp "^(.*)_ASAP7_75t_$from\$" $name -> function]} {
      set master [$db findMaster ${function}_ASAP7_75t_$to]
      if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]
          && [llength [get_lib_cells -quiet */[$master getName]]] > 0} {
        return $master
      }
      return NULL
    }
  }
  return NULL
}

# pins of a cell and of every cell on the nets that it drives: a swap
# changes the delay of the first and the load of its drivers' other loads
proc touched_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      lappend pins $pin
    }
  }
  return $pins
}

proc hold_slack {pins} {
  set slack 1e30
  foreach pin $pins {
    set slack [expr {min($slack, [get_property $pin slack_min])}]
  }
  return $slack
}

# One step, kept only if no touched pin falls below the hold target or, if
# it was below already, lower than it was.
proc try_swap {inst steps} {
  global edits hold_target
  set master [faster_master $inst $steps]
  if {$master eq "NULL"} {
    return 0
  }
  set old [$inst getMaster]
  set pins [touched_pins $inst]
  set before [hold_slack $pins]
  $inst swapMaster $master
  if {[hold_slack $pins] < min($before, $hold_target)} {
    $inst swapMaster $old
    return 0
  }
  lappend edits [list swap [$inst getName] [$master getName]]
  return 1
}

# Each round takes every cell of each path short of the target one step
# faster, its registers last: the capturing and the launching register take
# the grade's flop steps only when no logic cell of the path can move.
set wrappers [wrapper_cells]
set logic_steps $::env(TILE_ECO_VT_STEPS)
set flop_steps $::env(TILE_ECO_FLOP_VT_STEPS)
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set count 0
  # The cells of every path are read before any swap: a swap retimes the
  # tile, and a path found before it is stale (reading one stopped the
  # timer with a segmentation fault).
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target \
      -group_path_count 200 -endpoint_path_count 1] {
    set logic {}
    set registers {}
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst in $wrappers || $inst in $logic || $inst in $registers} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      } else {
        lappend logic $inst
      }
    }
    lappend paths [list $logic $registers]
  }
  foreach path $paths {
    lassign $path logic registers
    set moved 0
    foreach inst $logic {
      incr moved [try_swap $inst $logic_steps]
    }
    if {$moved == 0} {
      foreach inst $registers {
        incr moved [try_swap $inst $flop_steps]
      }
    }
    incr count $moved
  }
  puts [format "round %d: %d paths under %.1f ps, %d cells one threshold faster" \
    $round [llength $paths] $setup_target $count]
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "cells swapped: $swapped"

stage_summary 5_trim_$mode $reports/5_trim_$mode.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
set out [open $reports/5_trim_swaps_$mode.txt w]
foreach edit $edits {
  puts $out $edit
}
close $out
