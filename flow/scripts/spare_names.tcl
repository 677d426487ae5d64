# Each spare island's tie nets were created with their tie cell's name.
# Verilog and SPEF hold nets and cells in one namespace, so the final stage
# renames each such net apart from its cell before the netlist is written.
proc rename_spare_tie_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(spare_[a-z0-9]+)_tie([01])$} $name -> island index] && [$block findInst $name] ne "NULL"} {
      $net rename ${island}_low$index
      incr renamed
    }
  }
  return $renamed
}
