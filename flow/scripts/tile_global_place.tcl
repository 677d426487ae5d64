source [file dirname [info script]]/tile_load.tcl
load_stage 3_1_scan.odb

# The flow leaves scan_en and test_mode free, so that their nets are buffered
# and shift paths are repaired; sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# a buffer at every port, so that no pin drives a long wire
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
puts "buffers joined to the fence: [join_fence_group]"
puts "wrapper cells restored: [restore_wrapper_cells]"

# Spare islands: a 3 x 3 grid in the fence on VDD_XB, and 12 round the ring
# on VDD, three a side on a rectangle halfway between the fence and the core
# edge. More would push the outline past its goal.
source [file dirname [info script]]/spares.tcl
set block [ord::get_db_block]
set group [$block findGroup XB]
set fence [lindex [[$block findRegion XB] getBoundaries] 0]
set core [$block getCoreArea]
foreach modinst [$block getModInsts] {
  if {[string match eland_clock_gate* [[$modinst getMaster] getName]]} {
    set xb_clock [[[lindex [[$modinst getMaster] getInsts] 0] findITerm GCLK] getNet]
  }
}
set clock [[$block findBTerm clk] getNet]
set fence_width [expr {[$fence xMax] - [$fence xMin]}]
set fence_height [expr {[$fence yMax] - [$fence yMin]}]
set island 0
for {set row 0} {$row < 3} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {[$fence xMin] + (2 * $column + 1) * $fence_width / 6}]
    set y [expr {[$fence yMin] + (2 * $row + 1) * $fence_height / 6}]
    add_spare_island [format spare_f%02d $island] $x $y R $group $xb_clock 1 VDD_XB
    incr island
  }
}
set offset_x [expr {([$fence xMin] - [$core xMin]) / 2}]
set offset_y [expr {([$fence yMin] - [$core yMin]) / 2}]
set west [expr {[$fence xMin] - $offset_x}]
set east [expr {[$fence xMax] + $offset_x}]
set south [expr {[$fence yMin] - $offset_y}]
set north [expr {[$fence yMax] + $offset_y}]
set side [expr {$east - $west}]
set island 0
for {set step 0} {$step < 12} {incr step} {
  set along [expr {$step * 4 * $side / 12}]
  switch [expr {$step / 3}] {
    0 { set x [expr {$west + $along}]; set y $south }
    1 { set x $east; set y [expr {$south + $along - $side}] }
    2 { set x [expr {$east - ($along - 2 * $side)}]; set y $north }
    3 { set x $west; set y [expr {$north - ($along - 3 * $side)}] }
  }
  add_spare_island [format spare_r%02d $island] $x $y R NULL $clock 1 VDD
  incr island
}
puts "spare cells: [llength [spare_insts]]"

global_connect
puts "fence cells on VDD_XB: [connect_fence_supply]"

write_db $results/3_2_global_place.odb
