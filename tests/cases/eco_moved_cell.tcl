# A metal-only change gone wrong: one spare inverter moved by a site and one
# spare buffer swapped to another threshold voltage. The base-layer check of
# the change's sign-off must fail on both.
read_db $::env(ECO_DAMAGED_ODB)
set block [ord::get_db_block]
set moved ""
set swapped ""
foreach inst [$block getInsts] {
  set kind [odb::dbStringProperty_find $inst spare_kind]
  if {$kind eq "NULL"} {
    continue
  }
  if {$moved eq "" && [$kind getValue] eq "inv"} {
    set moved $inst
  } elseif {$swapped eq "" && [$kind getValue] eq "buf"} {
    set swapped $inst
  }
}

lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
puts "moved [$moved getName]"

regexp {^(.*_ASAP7_75t_)} [[$swapped getMaster] getName] -> stem
$swapped setDoNotTouch 0
$swapped swapMaster [[ord::get_db] findMaster ${stem}L]
puts "swapped [$swapped getName] to ${stem}L"

write_db $::env(ECO_DAMAGED_ODB)
