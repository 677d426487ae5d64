source $::env(SLICE_SCRIPTS)/slice_setup.tcl

read_db $results/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan_en reaches the flops behind its port buffer
proc buffered_net {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  utl::error FLW 30 "port $port has no buffer"
}
set scan_enable [buffered_net scan_en]

# Every DFFHQN becomes the SDFH of the same drive, the synchronisers' stages
# too. The reset synchronisers' DFFASRHQN have no scan twin and stay off the
# chains. SDFH has more pins than DFFHQN, so a new instance takes over the
# name, nets and position. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] ${name}_scan]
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

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  utl::error FLW 31 "[llength $left] flops without a scan twin: [lrange $left 0 9]"
}

write_db $results/3_1_scan.odb
