source [file dirname [info script]]/tile_load.tcl
set stage $::env(TILE_STAGE)
load_stage $stage.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# setup and hold at SS, as constrained, with the worst paths of each kind
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name register -from [all_registers] -to [all_registers]
set timing $reports/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
check_setup -verbose >> $timing

# worst path of each class
proc report_class {channel label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $channel [format "%-26s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts $channel [format "%-26s %8.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set column_in [get_ports {n_in_* n_seg_in s_in_* s_seg_in chain_in_* resp_in_* tile_id*}]
set column_out [get_ports {n_out_* n_seg_out s_out_* s_seg_out chain_out_* resp_out_*}]
set side_in [get_ports {w_in_* w_seg_in e_in_* e_seg_in}]
set side_out [get_ports {w_out_* w_seg_out e_out_* e_seg_out}]
set classes [open $reports/${stage}_classes.rpt w]
puts $classes "class                      slack_ps  worst path"
report_class $classes "register to register" -from [all_registers] -to [all_registers]
report_class $classes "column inputs" -from $column_in
report_class $classes "side inputs" -from $side_in
report_class $classes "column outputs" -to $column_out
report_class $classes "side outputs" -to $side_out
report_class $classes "scan pins in" -from [get_ports scan_in*]
report_class $classes "scan pins out" -to [get_ports scan_out*]
report_class $classes "clamp enables" -from [get_cells u_slot_seq/clamp_open*]
report_class $classes "XB clock enable" -from [get_cells u_slot_seq/xb_clock_on*]
report_class $classes "slot count" -from [get_ports chain_in_count*]
close $classes

# utilisation of the core, the fence and the ring
proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

set fence [lindex [[$block findRegion XB] getBoundaries] 0]
set fence_rows 0.0
set ring_rows 0.0
foreach row [$block getRows] {
  if {[string match *_XB [$row getName]]} {
    set fence_rows [expr {$fence_rows + [box_area [$row getBBox]]}]
  } else {
    set ring_rows [expr {$ring_rows + [box_area [$row getBBox]]}]
  }
}

set fence_cells 0.0
set ring_cells 0.0
set count 0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getGroup] ne "NULL"} {
    set fence_cells [expr {$fence_cells + $area}]
  } else {
    set ring_cells [expr {$ring_cells + $area}]
  }
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr count
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "stage %s" $stage]
puts $summary [format "die_um %.3f x %.3f" [expr {[[$block getDieArea] dx] / sqrt($dbu2)}] [expr {[[$block getDieArea] dy] / sqrt($dbu2)}]]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / sqrt($dbu2)}] [expr {[$core dy] / sqrt($dbu2)}]]
puts $summary [format "fence_um %.3f x %.3f" [expr {[$fence getDX] / sqrt($dbu2)}] [expr {[$fence getDY] / sqrt($dbu2)}]]
puts $summary [format "cells %d (RVT %d, LVT %d, SLVT %d)" $count [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL]]
puts $summary [format "utilisation_core_pct %.1f" [expr {100 * ($fence_cells + $ring_cells) / $core_area}]]
puts $summary [format "utilisation_fence_pct %.1f" [expr {100 * $fence_cells / $fence_rows}]]
puts $summary [format "utilisation_ring_pct %.1f" [expr {100 * $ring_cells / $ring_rows}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
close $summary

write_def $results/$stage.def

# port registers against the fence edge on the side of their pins, and each
# clamp between its output register and its pin
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return "NULL"
}

proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend found $inst
        }
      }
    }
    set nets $next
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc edge_distance {side inst} {
  global fence dbu
  lassign [centre $inst] x y
  switch $side {
    w { set d [expr {$x - [$fence xMin]}] }
    e { set d [expr {[$fence xMax] - $x}] }
    s { set d [expr {$y - [$fence yMin]}] }
    n { set d [expr {[$fence yMax] - $y}] }
  }
  return [expr {$d / double($dbu)}]
}

set dbu [$block getDbUnitsPerMicron]
set placement [open $reports/${stage}_port_registers.txt w]
puts $placement [format "%-5s %-9s %7s %9s %9s %s" side direction count "mean um" "max um" "clamps between register and pin"]
foreach side {w e n s} {
  set input_distances {}
  set output_distances {}
  set between 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^${side}_(in|out)_(data|valid)" $name -> direction]} {
      continue
    }
    if {$direction eq "in"} {
      foreach inst [loads_through_buffers [$bterm getNet]] {
        if {[[$inst getMaster] isSequential]} {
          lappend input_distances [edge_distance $side $inst]
        }
      }
    } else {
      set clamp [driver_through_buffers [$bterm getNet]]
      if {$clamp eq "NULL"} {
        continue
      }
      set register [driver_through_buffers [[$clamp findITerm A] getNet]]
      if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
        continue
      }
      lappend output_distances [edge_distance $side $register]
      lassign [centre $register] register_x register_y
      lassign [centre $clamp] clamp_x clamp_y
      set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$side in {w e}} {
        set ok [expr {($clamp_x - $register_x) * ($pin_x - $clamp_x) >= 0}]
      } else {
        set ok [expr {($clamp_y - $register_y) * ($pin_y - $clamp_y) >= 0}]
      }
      incr between $ok
    }
  }
  foreach direction {input output} distances [list $input_distances $output_distances] {
    if {[llength $distances] == 0} {
      puts $placement [format "%-5s %-9s %7d" $side $direction 0]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    set max [tcl::mathfunc::max {*}$distances]
    set note [expr {$direction eq "output" ? "$between of [llength $distances]" : ""}]
    puts $placement [format "%-5s %-9s %7d %9.2f %9.2f %s" $side $direction [llength $distances] $mean $max $note]
  }
}
close $placement
