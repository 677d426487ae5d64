# While turn-back is enabled, the end tile no longer sees the incoming
# link's words, which are turned back. At each column end the tile's valid
# input takes the link register's value and not turn_back, the latter from
# the turn-back register's QN; the register and the turn-back path stay.
foreach {region pin} {south {u_tile0 s_in_valid} north {u_tile7 n_in_valid}} {
  eco_gate link_valid_$region and2 [list \
    A [list pin {*}$pin] \
    B [list pin u_col_end_$region.turn_back\$_SDFFE_PP0P_ QN] \
  ] [list $pin]
}
