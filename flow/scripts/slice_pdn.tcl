source $::env(SLICE_SCRIPTS)/slice_setup.tcl

read_db $results/2_floorplan.odb
set block [ord::get_db_block]

# supplies: VDD_XB reaches only the tiles' fenced crossbars
foreach name {VDD VSS VDD_XB} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_XB -inst_pattern .* -pin_pattern {^VDD_XB$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_XB

# end regions and channels: rails, then M5 and M6 straps of the kit's stock grid
define_pdn_grid -name slice -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}

# M5 pairs every 2.7 um, half the kit's stock pitch: in the end regions and
# side channels the current reaches the rails through them, and at 5.4 um
# the M5 straps and their via stacks took about a third of the drop there
# (run S6, slice_ir_02). One pair lies in the middle of the west side
# channel, by the clock trunk's buffers. From a pair at the channel's edge,
# their current ran up to 4 um along the 18 nm rails and dropped about 5 mV
# on them.
set core_x [microns [[$block getCoreArea] xMin]]
set core_x1 [microns [[$block getCoreArea] xMax]]
set west_edge [microns [[[lindex [tile_instances] 0] getBBox] xMin]]
set east_edge [microns [[[lindex [tile_instances] 0] getBBox] xMax]]
set m5_pitch [expr {double($::env(SLICE_M5_PITCH))}]
set m5_width 0.12
set m5_spacing 0.072
set m5_offset [expr {fmod(($core_x + $west_edge) / 2 - 0.096 - $core_x, $m5_pitch)}]
add_pdn_stripe -grid slice -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -nets {VDD VSS}

# The port buffers stand in a column beside each tile, and the periodic
# pairs miss that column in one channel or the other. Each channel gets one
# more strap 0.1 um from the tile's halo, of the net that the nearest
# periodic strap does not carry.
set grid_halo_x 0.5
set m5_step 0.048
proc periodic_m5 {x0 x1} {
  global core_x m5_offset m5_pitch m5_width m5_spacing
  set found {}
  for {set c [expr {$core_x + $m5_offset}]} {$c < $x1 + $m5_pitch} {set c [expr {$c + $m5_pitch}]} {
    foreach {centre net} [list $c VDD [expr {$c + $m5_width + $m5_spacing}] VSS] {
      if {$centre + $m5_width / 2 > $x0 && $centre - $m5_width / 2 < $x1} {
        lappend found [list $centre $net]
      }
    }
  }
  return $found
}
foreach {side x_from x_to} [list west [expr {$west_edge - $grid_halo_x}] $core_x east [expr {$east_edge + $grid_halo_x}] $core_x1] {
  # the periodic strap nearest the halo, on the channel's side of it
  set nearest ""
  foreach strap [periodic_m5 [expr {min($x_from, $x_to)}] [expr {max($x_from, $x_to)}]] {
    set distance [expr {abs([lindex $strap 0] - $x_from)}]
    if {abs([lindex $strap 0] - $x_from) > $m5_width / 2 && ($nearest eq "" || $distance < abs([lindex $nearest 0] - $x_from))} {
      set nearest $strap
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 13 "no periodic M5 strap in the $side side channel"
  }
  set net [expr {[lindex $nearest 1] eq "VDD" ? "VSS" : "VDD"}]
  set direction [expr {$x_to > $x_from ? 1 : -1}]
  set centre [expr {$x_from + $direction * ($m5_width / 2 + 0.1)}]
  set centre [expr {$core_x + round(($centre - $core_x) / $m5_step) * $m5_step}]
  set outer [expr {[lindex $nearest 0] - $direction * ($m5_width + $m5_spacing)}]
  if {($outer - $centre) * $direction < 0} {
    # A periodic pair that stands against the halo already puts both nets
    # by the buffer column.
    set reach [expr {$x_from + $direction * 0.5}]
    set near_nets [lsort -unique [lmap strap [periodic_m5 [expr {min($x_from, $reach)}] [expr {max($x_from, $reach)}]] {
      lindex $strap 1
    }]]
    if {$near_nets eq {VDD VSS}} {
      puts [format "%s side channel: a periodic pair stands within 0.5 um of the halo at x %.3f um" $side $x_from]
      continue
    }
    utl::error FLW 14 "no room for an M5 strap between the tile's halo and the periodic straps in the $side side channel"
  }
  add_pdn_stripe -grid slice -layer M5 -width $m5_width -pitch [expr {2 * $m5_pitch}] -offset [expr {$centre - $core_x}] \
    -nets [list $net] -number_of_straps 1
  puts [format "%s side channel: %s M5 strap at x %.3f um" $side $net $centre]
}
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 carries all three supplies and drops onto the tiles' M6 pins. The top
# tile has no VDD_XB bump under it, and its current reaches its fence from
# the pads below on these straps alone, so from the west edge of the tiles
# eastwards VDD_XB takes four of the ten M7 straps and four of the seven M8
# and M9 straps of a set. VDD and VSS take three M7 straps each: with two
# of VDD, the tiles between two VDD pad rows dropped 1.84% on VDD against
# 1.60% on VDD_XB (run S6). Each gap between those M7 straps keeps one
# signal track.
set m7_pitch [expr {double($::env(SLICE_M7_PITCH))}]
set m7_width $::env(SLICE_M7_WIDTH)
set m7_set {VDD_XB VSS VDD VDD_XB VSS VDD VDD_XB VSS VDD VDD_XB}
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing [expr {$m7_pitch / [llength $m7_set] - $m7_width}] \
  -pitch $m7_pitch -offset [expr {$west_edge - $core_x + $m7_width / 2}] -nets $m7_set

# The west side channel keeps one M7 strap of each supply 1.6 um apart, as
# the clock trunk's routing expects: each gap leaves it tracks 0.288 um
# clear of the straps, and the first strap stays clear of the channel's
# west edge.
set channel_strap_pitch 1.6
if {$core_x + 1.0 + 2 * $channel_strap_pitch + $m7_width / 2 > $west_edge - 1.0} {
  utl::error FLW 12 "the west side channel is too narrow for three M7 straps 1.6 um apart"
}
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing [expr {$channel_strap_pitch - $m7_width}] \
  -pitch [expr {3 * $channel_strap_pitch}] -offset 1.0 -nets {VDD VSS VDD_XB} -number_of_straps 1

# M8 and M9 sets repeat a whole number of times in the bump pitch, with
# VSS on every bump row and column, so every pad covers the same straps
# of its own net: four of VDD_XB, two of VDD or one of VSS.
set bump_pitch 40.0
set m89_pitch [expr {double($::env(SLICE_M89_PITCH))}]
set m89_set {VSS VDD_XB VDD VDD_XB VDD_XB VDD VDD_XB}
set sets_per_bump [expr {$bump_pitch / $m89_pitch}]
if {abs($sets_per_bump - round($sets_per_bump)) > 1e-6} {
  utl::error FLW 11 "SLICE_M89_PITCH $m89_pitch does not divide the bump pitch of $bump_pitch um"
}

# offset of the first strap inside the core edge, and the nets in the order
# that puts the first of the set on the bump line
proc strap_sets {bump_line core_edge pitch width order} {
  set count [llength $order]
  set step [expr {$pitch / $count}]
  set offset [expr {fmod($bump_line - $core_edge, $step)}]
  if {$offset < $width / 2} {
    set offset [expr {$offset + $step}]
  }
  set shift [expr {round(($bump_line - $core_edge - $offset) / $step)}]
  set nets {}
  for {set k 0} {$k < $count} {incr k} {
    lappend nets [lindex $order [expr {($k - $shift) % $count}]]
  }
  return [list $offset $nets]
}

# bumps are centred on the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_x [expr {[microns [$die xMin]] + (fmod([microns [$die dx]], $bump_pitch) + $bump_pitch) / 2}]
set bump_y [expr {[microns [$die yMin]] + (fmod([microns [$die dy]], $bump_pitch) + $bump_pitch) / 2}]
foreach {layer bump_line core_edge} [list M8 $bump_y [microns [$core yMin]] M9 $bump_x [microns [$core xMin]]] {
  set width $::env(SLICE_${layer}_WIDTH)
  lassign [strap_sets $bump_line $core_edge $m89_pitch $width $m89_set] offset nets
  add_pdn_stripe -grid slice -layer $layer -width $width -spacing [expr {$m89_pitch / [llength $m89_set] - $width}] \
    -pitch $m89_pitch -offset $offset -nets $nets
}

# Above M6 the default via arrays put cuts closer than the kit's deck allows
# (V6 and V7 at 0.045 um, V8 at 0.057), so the cut pitch is given.
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins drop from the M7 straps. Below and above a
# tile the halo is 0.3 um: at 0.5 um the M5 straps stopped short of the rail
# of the row next to the tile, whose cells then drew their current along
# the rails from the side channels (5.15% on VSS in run S6).
define_pdn_grid -name tiles -macro -cells [[[lindex [tile_instances] 0] getMaster] getName] \
  -voltage_domains CORE -halo [list $grid_halo_x 0.3 $grid_halo_x 0.3] -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# No cell of the end regions draws from VDD_XB, whose M8 straps there would
# carry nothing. They go to VSS, whose worst points lie in the end regions,
# up to 55 um from the nearest VSS pad, and get vias to the VSS straps of M7
# and M9 that cross them, with the via arrays that the grid uses elsewhere
# (run S6 grid trials, slice_ir_02).
proc net_straps {net_name layer} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found $box
      }
    }
  }
  return $found
}
proc block_via {net_name bottom} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq $bottom} {
        return [$box getBlockVia]
      }
    }
  }
  utl::error FLW 15 "no $bottom via array on $net_name"
}
set via78 [block_via VSS M7]
set via89 [block_via VSS M8]
set column_bottom [[[lindex [tile_instances] 0] getBBox] yMin]
set column_top [[[lindex [tile_instances] end] getBBox] yMax]
set vss_swire [lindex [[$block findNet VSS] getSWires] 0]
set moved 0
foreach strap [net_straps VDD_XB M8] {
  if {[$strap yMax] >= $column_bottom && [$strap yMin] <= $column_top} {
    continue
  }
  set x0 [$strap xMin]
  set y0 [$strap yMin]
  set x1 [$strap xMax]
  set y1 [$strap yMax]
  set layer [$strap getTechLayer]
  foreach swire [[$block findNet VDD_XB] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbSBox_destroy $box
      }
    }
  }
  odb::dbSBox_destroy $strap
  odb::dbSBox_create $vss_swire $layer $x0 $y0 $x1 $y1 STRIPE
  set y [expr {($y0 + $y1) / 2}]
  foreach {upper via} [list M7 $via78 M9 $via89] {
    foreach cross [net_straps VSS $upper] {
      set x [expr {([$cross xMin] + [$cross xMax]) / 2}]
      if {[$cross yMin] <= $y0 && [$cross yMax] >= $y1 && $x > $x0 && $x < $x1} {
        odb::dbSBox_create $vss_swire $via $x $y STRIPE
      }
    }
  }
  incr moved
}
if {$moved == 0} {
  utl::error FLW 16 "no M8 strap of VDD_XB in the end regions"
}
puts "end-region M8 straps moved from VDD_XB to VSS: $moved"

foreach net {VDD VSS VDD_XB} {
  check_power_grid -net $net
}

# M6 to M7 via arrays on each tile's supply pins
set fp [open $reports/2_pdn_tiles.rpt w]
puts $fp "tile VDD VSS VDD_XB"
foreach tile [tile_instances] {
  set box [$tile getBBox]
  set line [$tile getName]
  foreach name {VDD VSS VDD_XB} {
    set vias 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      utl::error FLW 10 "no M7 strap reaches the $name pins of [$tile getName]"
    }
    append line " $vias"
  }
  puts $fp $line
}
close $fp

write_db $results/2_pdn.odb
