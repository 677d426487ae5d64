source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# global_connect skips the dont_touch spare cells, which are on their
# supplies from the start
suppress_message ODB 383
foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}

set results $::env(TILE_RESULTS)
set reports $::env(TILE_REPORTS)
file mkdir $reports

proc load_stage {odb {with_sdc 1}} {
  read_db $::env(TILE_RESULTS)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[llength [[ord::get_db_block] getRows]] > 0} {
    set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
  }
  set_dont_use $::env(TILE_DONT_USE)
  if {$with_sdc} {
    read_sdc $::env(TILE_SDC)
  }
}

# Cells of the fence take VDD_XB, every other cell VDD. global_connect puts
# every cell on VDD, add_global_connection -region leaves them there without
# an error, and global_connect never moves a pin that is already connected,
# so the supply of each cell is set here after every global_connect or
# placement change. A cell belongs to the fence by group or by position (taps).
proc connect_fence_supply {} {
  set block [ord::get_db_block]
  set fence_supply [$block findNet VDD_XB]
  set ring_supply [$block findNet VDD]
  set group [$block findGroup XB]
  set fence [lindex [[$block findRegion XB] getBoundaries] 0]
  set count 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[$inst isPlaced] && [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
      && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
    if {[$inst getGroup] eq $group || ($inside && [[$inst getMaster] getType] eq "CORE_WELLTAP")} {
      $pin connect $fence_supply
      incr count
    } else {
      $pin connect $ring_supply
    }
  }
  return $count
}

# Buffers that the flow adds join no group. One that an XB cell drives, or one
# whose every load is an XB cell, joins the fence group so that legalisation
# keeps it inside, on VDD_XB; a buffer driven from an XB cell on VDD would
# float when the rail is off. A port buffer stays by its pin, on VDD. Members
# left outside the fence are then moved to its nearest edge, because the
# detailed placer, given members far outside their region, displaced
# thousands of cells inside it.
proc single_input_cell {inst} {
  set inputs 0
  set outputs 0
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    } elseif {[$pin isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc on_port {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial] && [llength [[$pin getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc join_fence_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup XB]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [single_input_cell $inst] && ![on_port $inst]} {
      lappend candidates $inst
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      set xb_driver 0
      set loads 0
      set xb_loads 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$pin isInputSignal]} {
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && [[$driver getInst] getGroup] eq $group} {
            set xb_driver 1
          }
        } elseif {[$pin isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              incr loads
              if {[[$load getInst] getGroup] eq $group} {
                incr xb_loads
              }
            }
          }
          incr loads [llength [$net getBTerms]]
        }
      }
      if {$xb_driver || ($loads > 0 && $loads == $xb_loads)} {
        $group addInst $inst
        incr joined
        set changed 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }

  set fence [lindex [[$block findRegion XB] getBoundaries] 0]
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [[$inst getMaster] getWidth])}]
    set inside_y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [[$inst getMaster] getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
    }
  }
  return $joined
}

# The kit cells behind the wrappers keep their masters, as the power intent
# names the clamp cell. dont_touch would stop the buffering of their nets
# (clamp_open reaches every clamp), so repair may resize them and this puts
# back the master that the floorplan stage recorded.
proc wrapper_cells {} {
  set cells {}
  foreach modinst [[ord::get_db_block] getModInsts] {
    set module [lindex [split [[$modinst getMaster] getName] "$"] 0]
    if {$module in {eland_iso_clamp eland_clock_gate eland_sync eland_reset_sync}} {
      lappend cells {*}[[$modinst getMaster] getInsts]
    }
  }
  return $cells
}

proc restore_wrapper_cells {} {
  set restored 0
  foreach inst [wrapper_cells] {
    set kit [odb::dbStringProperty_find $inst kit_master]
    if {$kit ne "NULL" && [$kit getValue] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [$kit getValue]]
      incr restored
    }
  }
  return $restored
}
