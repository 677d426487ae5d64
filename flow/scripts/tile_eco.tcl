source [file dirname [info script]]/tile_backend.tcl
load_stage 5_route.odb 0
set block [ord::get_db_block]
set db [ord::get_db]
set mode $::env(TILE_ECO_MODE)

# Swaps found in earlier modes, each line an instance and its new master
proc apply_swaps {file} {
  global block db
  set count 0
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[llength $line] == 2} {
      [$block findInst [lindex $line 0]] swapMaster [$db findMaster [lindex $line 1]]
      incr count
    }
  }
  close $source
  return $count
}
set swap_files [lmap name $::env(TILE_ECO_SWAPS) {expr {[file exists $reports/$name] ? "$reports/$name" : [continue]}}]
foreach file $swap_files {
  puts "swaps applied from [file tail $file]: [apply_swaps $file]"
}

# The last session writes the database. Extraction drops the router's
# patches from the database, so it runs only in the sessions that find the
# swaps and write no database.
if {$mode eq "apply"} {
  check_placement -verbose
  write_db $results/5_eco.odb
  exit
}

# Parasitics of the routed tile from the platform's extraction rules, the
# same that sign-off uses (its slack equalled this extraction's to 0.1 ps),
# and the constraints of one mode: each mode's constraints count their port
# budgets from the mean arrival of the registers that its clock reaches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_eco_$mode.spef
read_spef -corner slow $results/5_eco_$mode.spef
read_spef -corner fast $results/5_eco_$mode.spef
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/eland_tile_$mode.sdc
if {$mode ne "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_propagated_clock [all_clocks]
stage_summary 5_eco_${mode}_before $reports/5_eco_${mode}_before.txt

# The ECO changes threshold voltages only. The kit's RVT and LVT cells of
# one function and size share their outline and pins, so the routed wires
# stay as they are and no cell moves. An incremental route after timing
# repair broke the connectivity of untouched nets in the router, and the
# resizer crashed in its buffering moves on extracted wires.
# Cells on setup paths within 3 ps of a miss at SS go from RVT to LVT, the
# margin covering the difference between this session, which loads both
# corners, and sign-off's sessions of one corner each (0.6 ps was seen).
# Cells on hold paths that miss at FF go from LVT to RVT where their setup
# slack allows.
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

set swaps [dict create]
proc swap_vt {inst from to} {
  global db swaps
  set name [[$inst getMaster] getName]
  if {![regexp "^(.*)_ASAP7_75t_$from\$" $name -> function]} {
    return 0
  }
  set master [$db findMaster ${function}_ASAP7_75t_$to]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return 0
  }
  $inst swapMaster $master
  dict set swaps [$inst getName] [$master getName]
  return 1
}

set wrappers [wrapper_cells]
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 3.0 \
      -group_path_count 200 -endpoint_path_count 1] {
    foreach inst [data_cells $path_end] {
      if {$inst ni $wrappers} {
        incr count [swap_vt $inst R L]
      }
    }
  }
  puts "setup round $round: $count cells to LVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
for {set round 0} {$round < 4} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max -0.0 \
      -group_path_count 200 -endpoint_path_count 1] {
    foreach inst [data_cells $path_end] {
      if {$inst ni $wrappers && [swap_vt $inst L R]} {
        if {[worst_slack -max -scene slow] < 0} {
          swap_vt $inst R L
        } else {
          incr count
        }
      }
    }
  }
  puts "hold round $round: $count cells to RVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "cells swapped: $swapped"
stage_summary 5_eco_$mode $reports/5_eco_$mode.txt
set out [open $reports/5_eco_swaps_$mode.txt w]
dict for {name master} $swaps {
  puts $out [list $name $master]
}
close $out
