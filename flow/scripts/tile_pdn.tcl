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
# straps off the fence. The M6 straps are the power pins.
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name XB -region XB -power VDD_XB -ground VSS

foreach {grid domain} {ring CORE fence XB} {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M6
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
pdngen

write_db $results/2_pdn.odb
