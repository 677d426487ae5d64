source [file dirname [info script]]/tile_load.tcl
load_stage 3_2_global_place.odb 0

set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set group [$block findGroup XB]
set total_area 0.0
set xb_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {CORE_WELLTAP*} [$master getType]] || [string match {CORE_SPACER*} [$master getType]]
      || [string match {ENDCAP*} [$master getType]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
  set total_area [expr {$total_area + $area}]
  if {[$inst getGroup] eq $group} {
    set xb_area [expr {$xb_area + $area}]
  }
}

set file [open $::env(TILE_AREA_OUT) w]
puts $file [format "%.3f %.3f" $total_area $xb_area]
close $file
puts [format "cell area after global placement %.1f um2, fence group %.1f um2" $total_area $xb_area]
