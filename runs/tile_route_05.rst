Tile run T9: spare islands
==========================

Run T9 rebuilt the tile from its sizing pass on the scripts of 33787ed
(synthesis unchanged from run T6), with 21 spare islands placed after global
placement: nine on a 3 x 3 grid in the fence on VDD_XB and twelve round the
ring on VDD (specification, Spare cells). The sizing pass counts them, so
the outline grew to 80.136 x 79.920 um (6,404.5 um2, inside the goal of
6,150 to 6,450 um2).

.. code-block:: text

   3135.356 1407.568                                   (sizing: cell area, fence group, um2)
   die 80.136 x 79.920 um, core 77.976 x 77.760 um, fence 52.056 x 51.840 um at (14.040, 14.040), ring 12.960 um
   spare_islands 21, spare_cells 357, spare_area_um2 35.52, spare_share_pct 1.13
   domain VDD islands 12 farthest_register_um 16.80
   domain VDD_XB islands 9 farthest_register_um 17.05

Failures on the way
-------------------

* The first floorplan with 16 islands in the fence and 16 in the ring was
  not run: the review computed 6,465 um2 for it, over the outline goal, and
  the count went down to 9 and 12 (design review, spare cells, row 2).
* Scan stitching stopped on the spare flops, which its check of one chain a
  flop counted. They are left out of that check and reported apart.
* The ECO's incremental route stopped on DRT-1231 (a scan pin without an
  access point, on a net that the ECO had not touched). With that net's
  wires removed it ran to its 64th iteration and ended with 137 spacing
  misses between the clock nets' non-default rule and the M1 and M2 rails,
  and removing the 54 nets named in them left the same misses. The ECO now
  removes every signal wire and routes the tile again from its guides, as
  the slice's ECO does: 25,819 wires, one pass, 0 violations, setup +6.4 ps
  at SS against +6.6 ps before the reroute.
* The first sign-off failed gatesim, equiv, rtl, structure, crossings, power
  and ir at yosys (``Cannot add cell spare_f00_tie0 because a signal with the
  same name was already created``) and parasitics on the 42 tie nets
  (partial annotation). Each island's tie nets had their tie cell's name, and
  Verilog and SPEF keep nets and cells in one namespace. The final stage now
  renames them (``spare_f00_low0``), and the timer then finds 0 partially
  annotated drivers.

Result
------

.. code-block:: text

   SIGNOFF PASS eland_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   drop/VDD     0.57029 % (at most 0.6), 3.99 mV at input325 (67.365, 26.19)
   drop/VDD_XB  0.38071 % (at most 0.6), 2.66 mV at u_xbar/place3367 (65.745, 18.09)
   drop/VSS     0.41386 % (at most 0.6), 2.9 mV at place4075 (68.58, 24.84)

======================================== =================== ===================
figure                                   T8                  T9
======================================== =================== ===================
die (um2)                                6,370               6,404.5
spare islands, cells, area               none                21, 357, 35.5 um2
cell area, sign-off (um2)                3,380.1             3,420.8
setup WNS, SS, func / func_xboff (ps)    +0.6 / +8.5         +8.2 / +6.1
hold WNS, FF (ps)                        +7.7                +8.7
clock latency, sign-off, SS (ps)         182.4               183.5
clock skew, sign-off (ps)                27.7                41.0
IR drop VDD / VDD_XB / VSS               0.39 / 0.38 / 0.49% 0.57 / 0.38 / 0.41%
power at the workload (mW)               18.25               18.31
DRC                                      36 of 64 windows    36 of 72 windows
======================================== =================== ===================

The figures are sign-off's (``signoff run signoff/eland_tile.toml -j 4``).
The VDD drop rose from 0.39% to 0.57% at a port buffer on the east side of
the ring; it stays inside the tile's 0.6%, and the sum with the slice is in
section Static IR drop of the specification. The tile's own IR analysis
gives 9.77 mW on VDD and 8.54 mW on VDD_XB, 13.96 mA and 12.20 mA at 0.7 V,
and 18.3 mW (26.2 mA) through VSS.
