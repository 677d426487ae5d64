set platform_dir $::env(PLATFORM_DIR)
set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# global_connect skips the dont_touch spare cells, which are on their
# supplies from the start
suppress_message ODB 383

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

# The slow corner alone up to placement. From the clock tree on, the fast
# corner is read beside it. Each tile view holds one corner, written in a
# session of its own.
if {[info exists ::env(TILE_LIB_FAST)]} {
  define_corners slow fast
  set corner_views [list slow SS $::env(TILE_LIB) fast FF $::env(TILE_LIB_FAST)]
} else {
  set corner_views [list {} SS $::env(TILE_LIB)]
}
foreach {corner kit_corner tile_view} $corner_views {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_2\[12\]*.lib*] {
        read_liberty {*}$corner_option $lib
      }
    }
  }
  read_liberty {*}$corner_option $tile_view
}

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
