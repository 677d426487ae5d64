# tile 3's clock pin reached through six more buffers, a trunk branch far
# later than the other seven
set pin [get_pins u_tile3/clk]
set net [get_nets -of_objects $pin]
disconnect_pin $net $pin
set driver $net
set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
for {set index 0} {$index < 6} {incr index} {
  make_instance late_clock_$index $cell
  set next [make_net late_clock_net_$index]
  connect_pin $driver late_clock_$index/A
  connect_pin $next late_clock_$index/Y
  set driver $next
}
connect_pin $driver u_tile3/clk
