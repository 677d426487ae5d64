# A metal-only change gone wrong: one spare moved by a site and another
# swapped to a different threshold voltage. The base-layer check of the
# change's sign-off must fail on both.
read_db $::env(ECO_DAMAGED_ODB)
set block [ord::get_db_block]

set moved [$block findInst spare_r00_inv0]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y

set swapped [$block findInst spare_r01_buf0]
$swapped setDoNotTouch 0
$swapped swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

write_db $::env(ECO_DAMAGED_ODB)
