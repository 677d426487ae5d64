read_db $::env(NETLIST_ODB)

# tap, fill and decap cells have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {CORE_WELLTAP} [$master getType]] || [string match {CORE_SPACER} [$master getType]]
        || [string match {ENDCAP*} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT) from $::env(NETLIST_ODB), without [llength $physical] tap, fill and decap masters"
