Slice IR drop: bump pads and an upper grid sized from the current
===================================================================

Run S5's sign-off failed ``ir`` on every rail against the slice's 1.8%:

.. code-block:: text

   FAIL  ir           0 of 3 items passed, 625 s
           fail drop/VDD: 5.5294 % (at most 1.8), 38.7 mV at clock_pair2_buffer (3.456, 402.57)
           fail drop/VSS: 3.4291 % (at most 1.8), 24 mV at clkbuf_leaf_20_clock_south (84.294, 13.5)
           fail drop/VDD_XB: 9.2117 % (at most 1.8), 64.5 mV at u_tile7 (47.268, 657.363)

Run S5-IR rebuilt the three supply nets of the S5 database in a scratch
OpenROAD session (2 threads, ``build/h_ir``): every swire and pin of VDD, VSS
and VDD_XB was removed and ``flow/scripts/slice_pdn.tcl`` sourced in place
of the floorplan stage. Each trial then ran OpenROAD's
``analyze_power_grid`` on each net with the per-instance power of sign-off's
power check, the kit's layer resistances and the bump map's feed points, and
the last grid was confirmed by sign-off itself. The script also ran as the flow's stage on run S5's
floorplan database and gave the same via counts on every tile.

Cause
-----

Three things added up.

* Each bump was one feed point, a square as wide as one 1.6 um M9 strap,
  so each bump's 25 mA spread out from a point. Fed over a 20 um round pad
  on the same grid, the drop fell by about half (second row below).
* The upper grid was thin for the current that sign-off charges. M7, M8 and
  M9 all have 0.401 ohm a square in the kit. Each net held 0.13 of M9 and
  0.11 of M7, 1.63 ohm a square along the column, so the 37 um band from the
  last VDD_XB pad row to tile 7's first VDD_XB pin comes to about 0.67 ohm
  across the 90 um column, 17 mV at the tile's 25 mA. No VDD_XB bump lies
  under tile 7, which is why it is the worst.
* In the west side channel the only M5 pair sat at the core's edge, and the
  trunk's BUFx16f buffers fed their current along up to 4 um of the 18 nm
  M1 and M2 rails. In one trial the cells in that rail's row dropped 0.7%
  more than their neighbours (1.90% against 1.19%).

Sign-off's power check, with ``[power]`` now taken over the workload's
measured window (12,746 to 14,634 ns), gave 153.39 mW on the S5 database
with the tile of run T7 (151.05 mW over the whole run). Each tile counts
with its own run's power, which sign-off charges to VDD and to VDD_XB
alike, while the tile's analysis splits it about evenly between them.

Fix
---

The bump map gives each bump a round pad 20 um across, and the generator
writes as feed points every strap-wide square of the net's M9 straps that
lies wholly under the pad (471 points). The grid gives VDD_XB the larger
share of the vertical layers, because tile 7's current crosses the band to
its fence on them alone:

============== ====================== ======== =====================================================
layer          strap                  set      order
============== ====================== ======== =====================================================
M7, tiles      0.544 um, 0.256 apart  8 um     VDD_XB VSS VDD_XB VDD VDD_XB VSS VDD_XB VDD VDD_XB VSS
M7, west side  0.544 um, 1.056 apart  one set  VDD VSS VDD_XB, as before
M8, M9         1.84 um, 1.017 apart   20 um    VSS VDD_XB VDD VDD_XB VDD_XB VDD VDD_XB
============== ====================== ======== =====================================================

The M8 and M9 set divides the bump pitch and puts VSS on every bump row and
column, so every pad covers four VDD_XB straps, two VDD or one VSS. The M5
pair of the west side channel moved to its middle, by the trunk. The west
side channel keeps its three old M7 straps, because the trunk's placement
needs a gap of 0.9 um there and its routing takes tracks 0.288 um clear of
the straps. Trials on the same database, with the tile of run T7, set the
shares (each 1.5 minutes of grid and 1 minute of analysis):

====================================================== ======== ====== ======
grid                                                   VDD_XB   VDD    VSS
====================================================== ======== ====== ======
old grid, one point a bump (S5 repeated)               9.21%    5.64%  3.48%
old grid, pads                                         4.96%    2.84%  1.60%
M7 sets of 2.5 um, M8 and M9 of 10 um, equal shares    3.27%    1.93%  1.49%
VDD_XB two of four on M7, M8 and M9                    2.02%    2.25%  1.49%
same, M5 pair moved by the trunk                       2.02%    1.95%  1.36%
M8 and M9 sets of seven, four of VDD_XB                1.72%    1.63%  1.83%
M7 sets of six, two of VSS                             1.72%    1.76%  1.72%
same, west side channel as before                      1.72%    1.79%  1.71%
M7 sets of ten, three of VSS (run S5-IR)               1.72%    1.75%  1.74%
====================================================== ======== ====== ======

Before the confirming run, the tile of run T8 (17.70 mW, from 17.30 mW)
replaced run T7's in sign-off, and the figures rose by about 0.03 points.
Sign-off on the rebuilt database (``signoff run`` on a copy of the
configuration whose ``files.odb`` names it, ``--only ir``, ``build/h_ir/so2``):

.. code-block:: text

   PASS  ir           3 of 3 items passed, 293 s
     drop/VDD: 1.7766 % (at most 1.8), 12.4 mV at u_col_end_south.tile_segment_in[20]$_DFF_P_ (11.043, 12.69)
     drop/VSS: 1.7649 % (at most 1.8), 12.4 mV at u_col_end_north.tile_segment_in[15]$_DFF_P_ (76.167, 701.46)
     drop/VDD_XB: 1.7599 % (at most 1.8), 12.3 mV at u_tile7 (47.268, 657.363)

============ ============ ============
rail         run S5       run S5-IR
============ ============ ============
VDD          5.53%        1.78%
VDD_XB       9.21%        1.76%
VSS          3.43%        1.76%
============ ============ ============

With run T8's tile figures added, the rails reach at most 2.66% at 1.25
times the workload (specification, Static IR drop).

Not done
--------

The margin is 0.02 to 0.04 points. The database was not routed on the new
grid: M7 over the tiles now holds 68% of the layer (34% before), and only the
check of the router's rules over the south and north 120 um was run on the
supply nets, which found no marker among them. DRC and LVS of the new grid,
timing, and the routing of the trunk and of the 12 nets that pass the tiles
on M7 wait for the next full run. The S5 database still holds the tile of
run T6, 2.2 um larger each way than run T8's. The tile's power counts
over its whole workload run, at most 9% below its measured window, because
the tile bench prints no window.
