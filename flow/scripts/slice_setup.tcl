set platform_dir $::env(PLATFORM_DIR)
set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# kit views in the flavours of the slice, then the tile abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string range $vt 0 end-2]
}
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)

# slow corner only: the tile's view is written for one corner a session
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $::env(TILE_LIB)

set primary_tag [lindex $vt_tags 0]
set dont_use_cells $::env(DONT_USE_CELLS)

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc tile_instances {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend names [$inst getName]
    }
  }
  set tiles {}
  foreach name [lsort -dictionary $names] {
    lappend tiles [$block findInst $name]
  }
  return $tiles
}
