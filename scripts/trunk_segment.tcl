set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(TRUNK_SEGMENT_DIR)
set masters {BUFx8 BUFx12f BUFx16f BUFx24}
set flavours {L SL}
set spacings {50 75 100 125 150 200 250 300}
set contexts {open dense split}
set stages 6
file mkdir $out_dir

# kit views, LVT and SLVT, at both corners
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
define_corners slow fast
foreach corner {slow fast} kit_corner {SS FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  }
}

# One chain of buffers per candidate, each stage driving the next across
# the spacing, with one more buffer as the far load. An open chain has no
# other wire within 0.288 um on M7, beyond which the extraction rules give
# no coupling. A dense chain has a grounded wire on the next M7 track at
# each side, as the trunk nets of run S5 had one another. In a split chain
# every stage also drives a second branch of the same length, on an open
# track of its own, to a dummy load, as a split of the trunk does.
set chains {}
foreach context $contexts {
  foreach master $masters {
    foreach flavour $flavours {
      foreach spacing $spacings {
        lappend chains [list ${master}_ASAP7_75t_$flavour $spacing $context]
      }
    }
  }
}
set netlist $out_dir/trunk_segment.v
set file [open $netlist w]
puts $file "module trunk_segment ("
puts $file [join [lmap index [lsearch -all $chains *] {format "  input in%d" $index}] ",\n"]
puts $file ");"
foreach chain $chains index [lsearch -all $chains *] {
  set master [lindex $chain 0]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set input [expr {$stage == 0 ? "in$index" : "c${index}_n[expr {$stage - 1}]"}]
    puts $file "  wire c${index}_n$stage;"
    puts $file "  $master c${index}_b$stage (.A($input), .Y(c${index}_n$stage));"
    if {[lindex $chain 2] eq "split" && $stage > 0} {
      puts $file "  wire c${index}_d$stage;"
      puts $file "  $master c${index}_l$stage (.A($input), .Y(c${index}_d$stage));"
    }
  }
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design trunk_segment

# The chains stand 1.6 um apart, one in each gap of the slice's M7 grid,
# and each chain's buffers sit four rows above its neighbour's, so that no
# two overlap.
set pitch 1.6
set longest [tcl::mathfunc::max {*}$spacings]
set slots 0
foreach chain $chains {
  set slot($chain) $slots
  incr slots [expr {[lindex $chain 2] eq "split" ? 2 : 1}]
}
set width [expr {$pitch * ($slots + 2)}]
set height [expr {$longest * $stages + 0.27 * 4 * [llength $chains] + 20}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc dbu {value} {
  global units
  return [expr {round($value * $units)}]
}

# Context of the west side channel: M7 straps 0.544 um wide every 1.6 um,
# and M2 wires on four of the six signal tracks of every row, as the port
# buffers' hook-ups fill them there.
set ground [odb::dbNet_create $block VSS]
$ground setSpecial
$ground setSigType GROUND
set swire [odb::dbSWire_create $ground ROUTED]
set m2 [$tech findLayer M2]
set m7 [$tech findLayer M7]
for {set x 1.54} {$x < $width} {set x [expr {$x + $pitch}]} {
  odb::dbSBox_create $swire $m7 [dbu [expr {$x - 0.272}]] 0 [dbu [expr {$x + 0.272}]] [dbu $height] STRIPE
}
set rows [expr {int($height / 0.27)}]
for {set row 0} {$row < $rows} {incr row} {
  foreach offset {0.045 0.081 0.153 0.225} {
    set y [expr {$row * 0.27 + $offset}]
    odb::dbSBox_create $swire $m2 0 [dbu [expr {$y - 0.009}]] [dbu $width] [dbu [expr {$y + 0.009}]] STRIPE
  }
}

# the middle of a pin's largest shape, where extraction finds the terminal
proc pin_point {iterm} {
  set location [[$iterm getInst] getLocation]
  set best ""
  set largest -1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set area [expr {[$box getDX] * [$box getDY]}]
      if {$area > $largest} {
        set largest $area
        set best [list [expr {[lindex $location 0] + ([$box xMin] + [$box xMax]) / 2}] \
          [expr {[lindex $location 1] + ([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $best
}

# Each chain's buffers are centred on an M7 track in the middle of its gap.
# Every stage climbs from the M1 pin to M6, runs on M6 to the track, along
# the track on M7 and down again at the next buffer.
set vias [lmap name {VIA12 VIA23 VIA34 VIA45 VIA56} {$tech findVia $name}]
set via67 [$tech findVia VIA67]
set encoder [odb::dbWireEncoder]
foreach chain $chains index [lsearch -all $chains *] {
  lassign $chain master spacing context
  set track [dbu [expr {2.32 + $pitch * $slot($chain)}]]
  set side_track [expr {$track + [dbu $pitch]}]
  set base [expr {10 + 0.27 * 4 * $index}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set inst [$block findInst c${index}_b$stage]
    set y [dbu [expr {$base + $spacing * $stage}]]
    set y [expr {$y - $y % [dbu 0.27]}]
    $inst setLocation [expr {$track - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    set dummy [$block findInst c${index}_l$stage]
    if {$dummy ne "NULL"} {
      $dummy setLocation [expr {$side_track - [[$dummy getMaster] getWidth] / 2}] $y
      $dummy setPlacementStatus FIRM
    }
  }
  if {$context eq "dense"} {
    foreach side {-1 1} {
      set x [expr {$track + $side * [dbu 0.064]}]
      odb::dbSBox_create $swire $m7 [expr {$x - [dbu 0.016]}] 0 [expr {$x + [dbu 0.016]}] [dbu $height] STRIPE
    }
  }

  for {set stage 0} {$stage < $stages} {incr stage} {
    set driver [[$block findInst c${index}_b$stage] findITerm Y]
    set load [[$block findInst c${index}_b[expr {$stage + 1}]] findITerm A]
    [$driver getNet] setSigType CLOCK
    set wire [odb::dbWire_create [$driver getNet]]
    lassign [pin_point $driver] x0 y0
    lassign [pin_point $load] x1 y1
    $encoder begin $wire
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addITerm $driver
    foreach via $vias {
      $encoder addTechVia $via
    }
    set split [$encoder addPoint $track $y0]
    $encoder addTechVia $via67
    $encoder addPoint $track $y1
    $encoder addTechVia $via67
    $encoder addPoint $x1 $y1
    foreach via [lreverse $vias] {
      $encoder addTechVia $via
    }
    $encoder addITerm $load
    if {$context eq "split"} {
      set dummy [[$block findInst c${index}_l[expr {$stage + 1}]] findITerm A]
      lassign [pin_point $dummy] x2 y2
      $encoder newPath $split
      $encoder addPoint $side_track $y0
      $encoder addTechVia $via67
      $encoder addPoint $side_track $y2
      $encoder addTechVia $via67
      $encoder addPoint $x2 $y2
      foreach via [lreverse $vias] {
        $encoder addTechVia $via
      }
      $encoder addITerm $dummy
    }
    $encoder end
  }
}

# each input is driven as a trunk stage would drive it
foreach chain $chains index [lsearch -all $chains *] {
  set_driving_cell -lib_cell [lindex $chain 0] -pin Y [get_ports in$index]
  create_clock -name clock$index -period 1000 [get_ports in$index]
}
set_propagated_clock [all_clocks]

# latest arrival at a pin, in ps, for a rise or a fall
proc arrival {name corner transition} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set paths [$vertex path_iterator $transition max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Stage delay from one buffer's input to the next one's, over two middle
# stages where the slew has settled, rise and fall averaged, and the
# worst slew at the last of them over both corners
proc measure {file source} {
  global chains stages
  set first [expr {$stages / 2 - 1}]
  set last [expr {$first + 2}]
  sta::worst_slack_cmd max
  foreach chain $chains index [lsearch -all $chains *] {
    lassign $chain master spacing context
    set row [list $source $context $master $spacing]
    foreach corner {slow fast} {
      set delay 0.0
      foreach transition {rise fall} {
        set delay [expr {$delay + [arrival c${index}_b$last/A $corner $transition] \
          - [arrival c${index}_b$first/A $corner $transition]}]
      }
      set stage [expr {$delay / 4}]
      lappend row [format %.1f $stage] [format %.1f [expr {100.0 * $stage / $spacing}]]
    }
    lappend row [format %.1f [get_property [get_pins c${index}_b$last/A] slew_max]]
    puts $file [join $row " "]
  }
}

set file [open $out_dir/trunk_segment.txt w]
puts $file "source context master spacing_um stage_ss_ps per_100um_ss_ps stage_ff_ps per_100um_ff_ps slew_ss_ps"

# The flow's estimate of clock wires on M7, then the same estimate with
# the capacitance of an open M7 track, which the extraction below gives as
# 0.085 fF/um against the platform's 0.147. The estimator takes a net's
# clock figures only if the net is marked as a clock net, as above.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M7
estimate_parasitics -placement
measure $file estimate_m7
set_wire_rc -clock -resistance 1.25311E-02 -capacitance 0.085
estimate_parasitics -placement
measure $file estimate_open

# the kit's extraction rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/trunk_segment.spef
read_spef $out_dir/trunk_segment.spef
measure $file extracted
close $file
puts [exec cat $out_dir/trunk_segment.txt]
