# slang leaves the black box's generate indices on its instances as
# parameters, which the netlist readers after synthesis reject
set dump [tee -q -s result.string dump t:eland_tile]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:eland_tile
}
