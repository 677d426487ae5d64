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

# One M5 pair lies in the middle of the west side channel, by the clock
# trunk's buffers. From a pair at the channel's edge, their current ran up
# to 4 um along the 18 nm rails and dropped about 5 mV on them.
set core_x [microns [[$block getCoreArea] xMin]]
set west_edge [microns [[[lindex [tile_instances] 0] getBBox] xMin]]
set m5_offset [expr {fmod(($core_x + $west_edge) / 2 - 0.096 - $core_x, 5.4)}]
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset -nets {VDD VSS}
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 carries all three supplies and drops onto the tiles' M6 pins. The top
# tile has no VDD_XB bump under it, and its current reaches its fence from
# the pads below on these straps alone, so from the west edge of the tiles
# eastwards VDD_XB takes half of the M7 straps and four of the seven M8 and
# M9 straps of a set. VSS, with one M8 and M9 strap in seven, takes three
# of the other five M7 straps. Each gap between those M7 straps keeps one
# signal track.
set m7_pitch [expr {double($::env(SLICE_M7_PITCH))}]
set m7_width $::env(SLICE_M7_WIDTH)
set m7_set {VDD_XB VSS VDD_XB VDD VDD_XB VSS VDD_XB VDD VDD_XB VSS}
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

# tiles: their M6 supply pins drop from the M7 straps
define_pdn_grid -name tiles -macro -cells [[[lindex [tile_instances] 0] getMaster] getName] \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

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
