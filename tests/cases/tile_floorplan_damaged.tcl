# Damage to the placed tile, each of which the floorplan check must report:
# the clock pin off the middle, one north pin off its mirror, a flop without
# scan, a VDD strap over the fence, a fence cell on VDD and a used spare.
set block [ord::get_db_block]
set fence [lindex [[$block findRegion XB] getBoundaries] 0]

place_pin -pin_name clk -layer M5 -location {10.044 0.12} -pin_size {0.024 0.24}
set box [lindex [[lindex [[$block findBTerm n_out_data\[0\]] getBPins] 0] getBoxes] 0]
place_pin -pin_name n_out_data\[0\] -layer M5 \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0 + 0.048}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]] \
  -pin_size {0.024 0.24}

set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] damaged_plain_flop]
$flop setLocation [$fence xMin] [expr {[$fence yMin] - 2160}]
$flop setPlacementStatus PLACED

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M6] \
  [$fence xMin] [expr {[$fence yMin] + 10000}] [$fence xMax] [expr {[$fence yMin] + 10288}] STRIPE

foreach inst [[$block findGroup XB] getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  [$inst findITerm VDD] connect [$block findNet VDD]
  break
}

# a spare whose output is taken
set spare [$block findInst spare_r00_nand20]
$spare setDoNotTouch 0
[$spare findITerm Y] connect [odb::dbNet_create $block damaged_spare_output]
