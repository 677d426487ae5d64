source [file dirname [info script]]/tile_load.tcl
load_stage 2_pdn.odb 0
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive. The reset synchronisers'
# DFFASRHQN have no scan twin and stay as they are. SDFH has more pins than
# DFFHQN, so odb cannot swap the master in place: a new instance takes over
# the name, module, fence group, nets and position. SI stays open until the
# chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] ${name}_scan]
  [$inst getModule] addInst $scan
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $scan
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$scan findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[$inst isPlaced]} {
    $scan setLocation {*}[$inst getLocation]
    $scan setOrient [$inst getOrient]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "flops swapped to scan flops: $swapped"

# Clock gates inferred in synthesis have their test enable tied low; scan_en
# opens them during shift. The XB clock gate's test enable is test_mode, from
# the RTL, and is left alone.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set driver [[$test_enable getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    $test_enable connect $scan_enable
    incr opened
  }
}
puts "clock gates opened by scan_en: $opened"

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    puts "removed unloaded tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flops without a scan twin"
}

write_db $results/3_1_scan.odb
