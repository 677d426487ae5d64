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
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 over the whole column carries all three supplies; M8 and M9 feed it from
# the bumps
set m7_pitch $::env(SLICE_M7_PITCH)
set m89_pitch $::env(SLICE_M89_PITCH)
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 3 - 0.544}] \
  -pitch $m7_pitch -offset 1.0 -nets {VDD VSS VDD_XB}
add_pdn_stripe -grid slice -layer M8 -width 1.6 -spacing [expr {$m89_pitch / 3 - 1.6}] \
  -pitch $m89_pitch -offset 2.0 -nets {VDD VSS VDD_XB}
add_pdn_stripe -grid slice -layer M9 -width 1.6 -spacing [expr {$m89_pitch / 3 - 1.6}] \
  -pitch $m89_pitch -offset 2.0 -nets {VDD VSS VDD_XB}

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
