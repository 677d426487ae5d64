# expected failure: VDD, the supply of PD_XB, has no off state
# Power intent of eland_rt. OpenROAD's read_upf has no supply commands, so
# the flow reads this file with scripts/check_upf.tcl, which records them.

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# always-on domain: shared logic, fallback network, chain nodes and clamps
create_power_domain PD_AON

# VDD_XB is switched at the board regulator, so the domain has no switch
set xb_elements {}
foreach tile $tiles {
  lappend xb_elements $tile/u_xbar $tile/u_slot_table $tile/u_xb_clock_gate
}
create_power_domain PD_XB -elements $xb_elements

# supplies
foreach supply {VDD VDD_XB VSS} {
  create_supply_port $supply
  create_supply_net $supply
  connect_supply_net $supply -ports $supply
}
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_XB -primary_power_net VDD -primary_ground_net VSS

# power states: VDD_XB alone is switched off
add_port_state VDD -state {ON 0.7}
add_port_state VDD_XB -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {ON 0}
create_pst eland_pst -supplies {VDD VDD_XB VSS}
add_pst_state xb_on -pst eland_pst -state {ON ON ON}
add_pst_state xb_off -pst eland_pst -state {ON OFF ON}

# The clamps already stand in the RTL (eland_iso_clamp, one AND2 per output on
# the always-on side), so these strategies name them and no cell is inserted.
# The scan chain exits use the same clamps, held open by test_mode.
foreach tile $tiles {
  set_isolation iso_$tile -domain PD_XB -applies_to outputs -clamp_value 0 \
    -isolation_signal $tile/clamp_open -isolation_sense low -location parent
  use_interface_cell eland_iso_clamp_$tile -domain PD_XB -strategy iso_$tile \
    -lib_cells AND2x2_ASAP7_75t_R
}
