source [file dirname [info script]]/tile_load.tcl
load_stage 1_synth.odb 0

# the SLVT cells, which the clock tree takes
if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# VDD_XB units: crossbar, slot tables and the clock gate that clocks them
proc leaf_insts {modinst} {
  set insts [[$modinst getMaster] getInsts]
  foreach child [[$modinst getMaster] getChildren] {
    lappend insts {*}[leaf_insts $child]
  }
  return $insts
}

set xb_insts {}
foreach modinst [$block getModInsts] {
  set module [lindex [split [[$modinst getMaster] getName] "$"] 0]
  if {$module in {eland_xbar eland_slot_table}} {
    lappend xb_insts {*}[leaf_insts $modinst]
  }
}

set xb_clock_gates {}
foreach inst $xb_insts {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {[$gate getModule] ne "NULL"} {
    set owner [[$gate getModule] getModInst]
    if {$owner ne "NULL" && [string match eland_clock_gate* [[$owner getMaster] getName]]} {
      dict set xb_clock_gates [$gate getName] $gate
    }
  }
}
if {[dict size $xb_clock_gates] != 1} {
  error "expected one clock gate for the VDD_XB units, found [dict keys $xb_clock_gates]"
}
lappend xb_insts {*}[dict values $xb_clock_gates]
puts "VDD_XB instances: [llength $xb_insts], clock gate [dict keys $xb_clock_gates]"

# Areas come from a sizing pass of this stage and global placement, measured
# once the scan flops and port buffers are in (TILE_AREA_FILE). Without one,
# every flop counts at its scan twin's size and every port but the clock
# takes a BUFx2.
proc scan_area {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  return [expr {[$master getWidth] * [$master getHeight]}]
}

if {[info exists ::env(TILE_AREA_FILE)] && $::env(TILE_AREA_FILE) ne ""} {
  set file [open $::env(TILE_AREA_FILE)]
  lassign [read $file] total_area xb_area
  close $file
  puts "areas measured after global placement of the sizing pass"
} else {
  set dbu2 [expr {double($dbu) * $dbu}]
  set total_area 0.0
  foreach inst [$block getInsts] {
    set total_area [expr {$total_area + [scan_area $inst] / $dbu2}]
  }
  set xb_area 0.0
  foreach inst $xb_insts {
    set xb_area [expr {$xb_area + [scan_area $inst] / $dbu2}]
  }
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set port_buffer_area [expr {[$port_buffer getWidth] * [$port_buffer getHeight] / $dbu2}]
  set ports [expr {[llength [$block getBTerms]] - 1}]
  set total_area [expr {$total_area + $ports * $port_buffer_area}]
  puts "areas estimated from the netlist"
}
set aon_area [expr {$total_area - $xb_area}]
puts [format "cell area %.1f um2: VDD_XB %.1f, VDD %.1f" $total_area $xb_area $aon_area]

# The fence is a central square at 52% of the VDD_XB area, and the core is
# square at 52% of all cells. The gap that keeps the two domains' rows and
# wells apart holds no cells, so half of it is added to the core, which puts
# the core and the ring each within a point of 52%.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set utilisation 0.52
set domain_gap [expr {2 * $row_height}]
set fence_side [expr {sqrt($xb_area / $utilisation)}]
set fence_width [snap $fence_side [expr {2 * $site_width}]]
set fence_height [snap $fence_side [expr {2 * $row_height}]]
set gap_area [expr {($fence_width + 2 * $domain_gap) * ($fence_height + 2 * $domain_gap) - $fence_width * $fence_height}]
set core_side [expr {sqrt($total_area / $utilisation + $gap_area / 2)}]
set core_width [snap $core_side [expr {2 * $site_width}]]
set core_height [snap $core_side [expr {2 * $row_height}]]

set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set fence_x [expr {$margin + [snap [expr {($core_width - $fence_width) / 2}] $site_width]}]
# The fence starts an even number of rows above the core's edge, so that its
# edge rails are VSS, the rail it shares with the ring. An odd count puts
# VDD_XB on the ring's VDD rail, and pdngen then drops that rail's vias
# (PDN-0195), which cut the fence's edge rows off VDD_XB.
set fence_y [expr {$margin + [snap [expr {($core_height - $fence_height) / 2}] [expr {2 * $row_height}]]}]
set fence [list $fence_x $fence_y [expr {$fence_x + $fence_width}] [expr {$fence_y + $fence_height}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, fence %.3f x %.3f um at (%.3f, %.3f), ring %.3f um" \
  $die_width $die_height $core_width $core_height $fence_width $fence_height $fence_x $fence_y \
  [expr {$fence_x - $margin}]]

create_voltage_domain XB -area $fence
initialize_floorplan -site asap7sc7p5t -gap $domain_gap \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the fence is exclusive: VDD_XB cells inside, every other cell outside
set region [$block findRegion XB]
$region setRegionType EXCLUSIVE
set group [$block findGroup XB]
foreach inst $xb_insts {
  $group addInst $inst
}

foreach inst [wrapper_cells] {
  odb::dbStringProperty_create $inst kit_master [[$inst getMaster] getName]
}

# pins, each on a routing track at the die edge
set track_pitch 0.048
set track_offset 0.012
set pin_depth 0.24
set pin_width 0.024

proc on_track {value} {
  global track_pitch track_offset
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

proc port_bits {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      if {![info exists index]} {
        set index 0
      }
      lappend found [list $index $name]
      unset index
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc spread {names low high} {
  set placed {}
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    if {$name ne ""} {
      lappend placed $name [on_track $position]
    }
    set position [expr {$position + $step}]
  }
  return $placed
}

proc place_side {side positions} {
  global die_width die_height pin_depth pin_width
  foreach {name position} $positions {
    switch $side {
      west  { set layer M4; set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $pin_width] }
      east  { set layer M4; set location [list [expr {$die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $pin_width] }
      south { set layer M5; set location [list $position [expr {$pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
      north { set layer M5; set location [list $position [expr {$die_height - $pin_depth / 2}]]; set size [list $pin_width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  }
}

# west and east, from south to north: incoming segments, the three streams
# (input then output), outgoing segments
foreach side {west east} prefix {w e} {
  set streams [llength [port_bits ${prefix}_in_valid*]]
  set width [expr {[llength [port_bits ${prefix}_in_data*]] / $streams}]
  set names [port_bits ${prefix}_seg_in*]
  for {set stream 0} {$stream < $streams} {incr stream} {
    set first [expr {$width * $stream}]
    set last [expr {$first + $width - 1}]
    lappend names [lindex [port_bits ${prefix}_in_valid*] $stream]
    lappend names {*}[lrange [port_bits ${prefix}_in_data*] $first $last]
    lappend names [lindex [port_bits ${prefix}_out_valid*] $stream]
    lappend names {*}[lrange [port_bits ${prefix}_out_data*] $first $last]
  }
  lappend names {*}[port_bits ${prefix}_seg_out*]
  place_side $side [spread $names $margin [expr {$die_height - $margin}]]
}

# North and south share their x positions pair by pair, so that every
# tile-to-tile wire is straight. The clock sits at the middle of the south
# edge, between the two halves.
set chain_fields {count reset xb_reset xb_clock_on clamp_open req_valid req_write req_node req_word req_data}
set north_west [port_bits n_seg_out*]
set south_west [port_bits s_seg_in*]
foreach field $chain_fields {
  lappend north_west {*}[port_bits chain_out_$field*]
  lappend south_west {*}[port_bits chain_in_$field*]
}
lappend north_west {*}[port_bits n_out_valid*] {*}[port_bits n_out_data*] {} {} {}
lappend south_west {*}[port_bits s_in_valid*] {*}[port_bits s_in_data*] {*}[port_bits tile_id*]

set north_east [list {} {} {*}[port_bits n_in_valid*] {*}[port_bits n_in_data*]]
set south_east [list scan_en test_mode {*}[port_bits s_out_valid*] {*}[port_bits s_out_data*]]
foreach field {valid error data} {
  lappend north_east {*}[port_bits resp_in_$field*]
  lappend south_east {*}[port_bits resp_out_$field*]
}
lappend north_east {*}[port_bits scan_out*] {*}[port_bits n_seg_in*]
lappend south_east {*}[port_bits scan_in*] {*}[port_bits s_seg_out*]

set middle [on_track [expr {$die_width / 2}]]
set half_gap 0.24
place_side north [spread $north_west $margin [expr {$middle - $half_gap}]]
place_side south [spread $south_west $margin [expr {$middle - $half_gap}]]
place_side north [spread $north_east [expr {$middle + $half_gap}] [expr {$die_width - $margin}]]
place_side south [spread $south_east [expr {$middle + $half_gap}] [expr {$die_width - $margin}]]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {$pin_depth / 2}]] \
  -pin_size [list $pin_width $pin_depth] -placed_status

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# taps, with end caps at every row end, the fence edges included
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db $results/2_floorplan.odb
