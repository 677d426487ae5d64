Tile routed, first sign-off
===========================

The first routed tile came from ``make tile-final`` with the final stage on
the router's database (no ECO), and went through the whole sign-off
(``signoff run signoff/eland_tile.toml -j 8``, 13 minutes). Routing on M2 to
M6 left no global-route overflow and no router violation, and placement, DRC,
LVS, clocks, equivalence and gate simulation passed. Four checks failed:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.024438 ns, u_slot_seq/local_reset$_DFF_P_/QN to u_fallback/_22046_/ENA
                 hold/func/FF: -0.005337 ns, chain_in_count[2] to u_slot_seq/chain_out_count[2]$_DFF_P_/D
   FAIL  grid    connected/VSS: 2000 pins and shapes are cut off: PHY_EDGE_ROW_49_XB_Left_198/VSS ...
   ERROR ir      drop/VSS: VSS is not in one piece; see the check grid
   FAIL  rtl     registers: 383 of 3173 registers' next states differ from the RTL

The ground of the fence was an island. pdngen builds the fence's grid and the
ring's grid apart, each with its own VSS rails and straps, and the two-row gap
between the fence and the ring cuts every rail. ``flow/scripts/tile_pdn.tcl``
now joins each fence VSS rail on M1 and M2 across the gap to the ring's rail
in line with it, on both sides (396 short rails), and ``check_power_grid``
finds every VSS shape connected.

The setup miss is the clock-gating check of a fallback readback gate, whose
enable comes from the local reset, and seven more such paths and port paths
miss by up to 15 ps. Global routing had left -11.5 ps, and the routed wires
lost another 13 ps. The hold miss is one chain input. Both are repaired on the
routed database by ``flow/scripts/tile_eco.tcl`` on wires from the platform's
extraction rules, which gave the same worst slacks as sign-off's extraction
(-24.4 ps and -5.3 ps).

The ``rtl`` miss is not in the layout: ``equiv`` proves the final netlist equal
to the synthesised one, and every bench run passes on both netlists
(``gatesim``). The registers that differ are the crossbar's, the slot tables'
and the readback and power controls that depend on them, all behind the XB
clock gate.

The drops that could be measured were within the tile's 0.6% (VDD 0.46%,
VDD_XB 0.54%). ``record`` needs a recorded run.
