# Output 0 of the crossbar leaves reset selecting input 0. The select
# register's next state becomes the XB reset or the old next state, which
# already holds the reset low. The reset is taken where the old logic meets
# it, at the first input of the OR5 ahead of the register.
eco_gate select_reset or2 {
  A {pin {u_xbar/g_output\[0\].select_q\[0\]$_SDFF_PP0_} D}
  B {pin u_xbar/_9236_ A}
} {
  {{u_xbar/g_output\[0\].select_q\[0\]$_SDFF_PP0_} D}
}
