source $::env(SLICE_SCRIPTS)/slice_setup.tcl

read_verilog $::env(SLICE_NETLIST)
link_design eland_rt
read_sdc $::env(SLICE_SDC)
set block [ord::get_db_block]

# tile origins sit on a common multiple of the routing pitches (M3 to M7),
# so every tile pin lands on a slice track and tile k's north pins line up
# with tile k+1's south pins
set grid_x 0.576
set grid_y 0.192
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set tiles [tile_instances]
if {[llength $tiles] != 8} {
  utl::error FLW 1 "expected 8 tiles, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# channels
set side_channel [snap_up $::env(SLICE_SIDE_CHANNEL) $grid_x]
set tile_pitch [snap_up [expr {$tile_height + $::env(SLICE_TILE_CHANNEL)}] $grid_y]
set tile_channel [expr {$tile_pitch - $tile_height}]
set die_width [expr {2 * $side_channel + $tile_width}]
set margin $::env(SLICE_CORE_MARGIN)
set row_width [expr {$die_width - 2 * $margin}]

# End regions from the synthesised area of the slice's own cells. The flat
# netlist keeps the unit's name on registers only, so the north unit is its
# named cells and the logic cones that feed them, which end at registers,
# ports and tile pins.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

set north_cells [dict create]
set stack {}
foreach inst [$block getInsts] {
  if {[string match $::env(SLICE_NORTH_UNIT) [$inst getName]]} {
    dict set north_cells [$inst getName] 1
    lappend stack $inst
  }
}
while {[llength $stack] > 0} {
  set inst [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      if {![$driver isOutputSignal] || [[$source getMaster] getType] eq "BLOCK" || [is_register $source]} {
        continue
      }
      if {![dict exists $north_cells [$source getName]]} {
        dict set north_cells [$source getName] 1
        lappend stack $source
      }
    }
  }
}

set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $north_cells [$inst getName]]} {
    set north_area [expr {$north_area + $area}]
  } else {
    set south_area [expr {$south_area + $area}]
  }
}
set end_util $::env(SLICE_END_UTIL)
set south_height [expr {$south_area / ($end_util * $row_width)}]
set north_height [expr {$north_area / ($end_util * $row_width)}]
set south_edge [snap_up [expr {$margin + max($south_height, $::env(SLICE_END_MIN))}] $grid_y]
set column_top [expr {$south_edge + 7 * $tile_pitch + $tile_height}]
set die_height [snap_up [expr {$column_top + max($north_height, $::env(SLICE_END_MIN)) + $margin}] 0.27]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# tile column, bottom to top
set index 0
foreach tile $tiles {
  set y [expr {$south_edge + $index * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $side_channel $y] -orientation R0 -exact
  $tile setPlacementStatus FIRM
  incr index
}
set bottom_tile [lindex $tiles 0]
set top_tile [lindex $tiles end]

# pins
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc tile_pin_on {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc same_pin {tile name} {
  set mterm [[$tile getMaster] findMTerm $name]
  if {$mterm eq "NULL"} {
    return ""
  }
  return [$tile getITerm $mterm]
}

set edge_layer(west) M4
set edge_layer(east) M4
set edge_layer(south) M5
set edge_layer(north) M5
set south_taken {}
set free_ports {}

proc put_pin {name side position} {
  global edge_layer die_width die_height south_taken
  switch $side {
    west {
      set location [list 0 $position]
    }
    east {
      set location [list $die_width $position]
    }
    south {
      set location [list $position 0]
      lappend south_taken $position
    }
    north {
      set location [list $position $die_height]
    }
  }
  place_pin -pin_name $name -layer $edge_layer($side) -location $location \
    -force_to_die_boundary -placed_status
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(w|e)_} $name -> prefix]} {
    set iterm [tile_pin_on [$bterm getNet]]
    if {$iterm eq ""} {
      utl::error FLW 2 "block-column port $name does not reach a tile pin"
    }
    put_pin $name [expr {$prefix eq "w" ? "west" : "east"}] [lindex [pin_centre $iterm] 1]
  } elseif {[string match n_* $name] || ([string match scan_out* $name] && [same_pin $top_tile $name] ne "")} {
    set iterm [same_pin $top_tile $name]
    if {$iterm eq ""} {
      utl::error FLW 3 "no pin $name on the top tile"
    }
    put_pin $name north [lindex [pin_centre $iterm] 0]
  } elseif {[string match s_* $name] || ([string match scan_in* $name] && [same_pin $bottom_tile $name] ne "")} {
    set iterm [same_pin $bottom_tile $name]
    if {$iterm eq ""} {
      utl::error FLW 4 "no pin $name on the bottom tile"
    }
    put_pin $name south [lindex [pin_centre $iterm] 0]
  } elseif {$name eq "clk"} {
    continue
  } else {
    lappend free_ports $name
  }
}

# clock at the south end of the west edge, on an M4 track
put_pin clk west [expr {0.012 + ceil(($margin + 1.0) / 0.048) * 0.048}]

# APB, power handshake, resets, slot phase and test controls share the free
# M5 tracks of the south edge, two tracks apart, from the west corner
set x [expr {0.012 + ceil(($margin + 0.5) / 0.048) * 0.048}]
foreach name $free_ports {
  while {1} {
    set clear 1
    foreach taken $south_taken {
      if {abs($taken - $x) < 0.095} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    set x [expr {$x + 0.096}]
  }
  if {$x > $die_width - $margin} {
    utl::error FLW 5 "south edge is full at port $name"
  }
  put_pin $name south $x
  set x [expr {$x + 0.096}]
}

# rows beside and between the tiles, with taps
set halo_x $::env(SLICE_ROW_HALO_X)
set halo_y $::env(SLICE_ROW_HALO_Y)
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x $halo_x -halo_width_y $halo_y

# one buffer on every port that switches, in place of the synthesis buffers;
# block-column buffers go into the side channel at the height of their pin
# and are held there
set_dont_use $dont_use_cells
remove_buffers
set port_buffer BUFx2_ASAP7_75t_$primary_tag
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis (scan_en, test_mode), which
# switch in shift mode
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {$port_buffer ni $loads || [llength $loads] > 1} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name [$bterm getName]_buffer
  }
}

# free sites of the side-channel rows, between their end caps, by side and
# row number
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$row_base eq "" || $y < $row_base} {
    set row_base $y
  }
}
proc channel_key {side y} {
  global row_base row_height
  return "$side,[expr {($y - $row_base) / $row_height}]"
}
set west_limit [dbu $side_channel]
set east_limit [dbu [expr {$die_width - $side_channel}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $west_limit} {
    set key [channel_key w [$box yMin]]
  } elseif {[$box xMin] >= $east_limit} {
    set key [channel_key e [$box yMin]]
  } else {
    continue
  }
  set channel_row($key) $row
  set free_start($key) [$box xMin]
  set free_end($key) [$box xMax]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [channel_key [expr {[$box xMax] <= $west_limit ? "w" : "e"}] [$box yMin]]
  if {![info exists channel_row($key)]} {
    continue
  }
  if {[$box xMin] == [[$channel_row($key) getBBox] xMin]} {
    set free_start($key) [$box xMax]
  } else {
    set free_end($key) [$box xMin]
  }
}

# each block-column buffer takes the free site nearest its pin's height on
# its own side
set side_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(w|e)_} $name -> prefix]} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 6 "port $name has no buffer"
  }
  set box [$bterm getBBox]
  set pin_row [expr {(([$box yMin] + [$box yMax]) / 2 - $row_base) / $row_height}]
  set width [[$buffer getMaster] getWidth]
  set key ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set candidate "$prefix,[expr {$pin_row + $step}]"
    if {[info exists channel_row($candidate)] && $free_start($candidate) + $width <= $free_end($candidate)} {
      set key $candidate
      break
    }
  }
  if {$key eq ""} {
    utl::error FLW 7 "no room in the side channel for the buffer of $name"
  }
  $buffer setOrient [$channel_row($key) getOrient]
  $buffer setLocation $free_start($key) [[$channel_row($key) getBBox] yMin]
  $buffer setPlacementStatus FIRM
  set free_start($key) [expr {$free_start($key) + $width}]
  lappend side_buffers $buffer
}
puts "side-channel port buffers: [llength $side_buffers]"

# the other port buffers are left to global placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $port_buffer && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus NONE
  }
}

# record: outline, channels, end regions and pin alignment
set die [$block getDieArea]
set west_channel [microns [expr {[[$bottom_tile getBBox] xMin] - [$die xMin]}]]
set east_channel [microns [expr {[$die xMax] - [[$bottom_tile getBBox] xMax]}]]
set gaps {}
foreach lower [lrange $tiles 0 end-1] upper [lrange $tiles 1 end] {
  lappend gaps [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
}

# every block-column port sits at the height of its tile pin, and every link
# between two tiles runs straight up
proc buffered_tile_pin {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && $net ne [$bterm getNet] && [[$other getMTerm] getSigType] eq "SIGNAL"} {
        set pin [tile_pin_on $net]
        if {$pin ne ""} {
          return $pin
        }
      }
    }
  }
  utl::error FLW 8 "port [$bterm getName] does not reach a tile pin through its buffer"
}

set port_offset 0.0
foreach bterm [$block getBTerms] {
  if {[regexp {^(w|e)_} [$bterm getName]]} {
    set box [$bterm getBBox]
    set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set offset [expr {abs($port_y - [lindex [pin_centre [buffered_tile_pin $bterm]] 1])}]
    set port_offset [expr {max($port_offset, $offset)}]
  }
}
set link_offset 0.0
set links 0
foreach net [$block getNets] {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend ends $iterm
    }
  }
  if {[llength $ends] == 2} {
    set offset [expr {abs([lindex [pin_centre [lindex $ends 0]] 0] - [lindex [pin_centre [lindex $ends 1]] 0])}]
    set link_offset [expr {max($link_offset, $offset)}]
    incr links
  }
}

set fp [open $reports/2_floorplan.rpt w]
puts $fp [format "outline_um %.3f %.3f" $die_width $die_height]
puts $fp [format "tile_um %.3f %.3f" $tile_width $tile_height]
puts $fp [format "west_channel_um %.3f" $west_channel]
puts $fp [format "east_channel_um %.3f" $east_channel]
puts $fp "tile_channels_um [lsort -unique [lmap gap $gaps {format %.3f $gap}]]"
puts $fp [format "south_region_um %.3f %.3f" $die_width $south_edge]
puts $fp [format "north_region_um %.3f %.3f" $die_width [expr {$die_height - $column_top}]]
puts $fp [format "south_cell_area_um2 %.1f" $south_area]
puts $fp [format "north_cell_area_um2 %.1f" $north_area]
puts $fp [format "block_column_pin_offset_um %.3f" $port_offset]
puts $fp [format "tile_links %d offset_um %.3f" $links $link_offset]
foreach side {west east south north} {
  set count($side) 0
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    incr count(west)
  } elseif {[$box xMax] == [$die xMax]} {
    incr count(east)
  } elseif {[$box yMin] == [$die yMin]} {
    incr count(south)
  } else {
    incr count(north)
  }
}
puts $fp "pins_west_east_south_north $count(west) $count(east) $count(south) $count(north)"
set box [[$block findBTerm clk] getBBox]
puts $fp [format "clk_pin_um %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]]]
close $fp

write_db $results/2_floorplan.odb
