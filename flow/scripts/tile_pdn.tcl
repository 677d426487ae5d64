source [file dirname [info script]]/tile_load.tcl
load_stage 2_floorplan.odb 0
set block [ord::get_db_block]

foreach {name type} {VDD POWER VDD_XB POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"

# Two grids of the same pattern. The fence has its own rails and straps on
# VDD_XB and VSS, the ring its own on VDD and VSS; pdngen keeps the ring's
# straps off the fence. The M6 straps are the power pins. The pitch of the M5
# pairs follows the grade's current.
set m5_pitch $::env(TILE_M5_PITCH)
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name XB -region XB -power VDD_XB -ground VSS

foreach {grid domain} {ring CORE fence XB} {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M6
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
pdngen

# pdngen keeps the two grids apart, and the ground is shared, so each fence
# VSS rail on M1 and M2 is joined across the gap to the ring's rail in line
# with it on either side.
set ground [$block findNet VSS]
set fence [lindex [[$block findRegion XB] getBoundaries] 0]
set bridge [odb::dbSWire_create $ground ROUTED]
set rails [dict create]
foreach wire [$ground getSWires] {
  foreach shape [$wire getWires] {
    if {![$shape isVia] && [$shape getWireShapeType] eq "FOLLOWPIN"} {
      dict lappend rails [list [[$shape getTechLayer] getName] [$shape yMin] [$shape yMax]] \
        [list [$shape xMin] [$shape xMax] [$shape getTechLayer]]
    }
  }
}
set bridges 0
dict for {key spans} $rails {
  lassign $key layer y0 y1
  set inner [lsearch -inline -index 0 $spans [$fence xMin]]
  if {$inner eq ""} {
    continue
  }
  foreach span $spans {
    lassign $span x0 x1 tech_layer
    if {$x1 < [$fence xMin]} {
      odb::dbSBox_create $bridge $tech_layer $x1 $y0 [$fence xMin] $y1 FOLLOWPIN
      incr bridges
    } elseif {$x0 > [$fence xMax]} {
      odb::dbSBox_create $bridge $tech_layer [$fence xMax] $y0 $x0 $y1 FOLLOWPIN
      incr bridges
    }
  }
}
puts "ground rails joined across the gap: $bridges"

write_db $results/2_pdn.odb
