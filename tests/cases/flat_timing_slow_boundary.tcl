# tile 4's chain request valid reached from tile 3 through sixty buffers, a
# boundary path far longer than the period
set pin [get_pins u_tile4/chain_in_req_valid]
set net [get_nets -of_objects $pin]
disconnect_pin $net $pin
set driver $net
set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
for {set index 0} {$index < 60} {incr index} {
  set buffer [make_instance damaged_delay_$index $cell]
  set next [make_net damaged_delay_net_$index]
  connect_pin $driver damaged_delay_$index/A
  connect_pin $next damaged_delay_$index/Y
  set driver $next
}
connect_pin $driver u_tile4/chain_in_req_valid
