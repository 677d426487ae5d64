Slice IR drop: the end regions and side channels (run S6-IR, then S7)
======================================================================

Run S6's sign-off failed ``ir`` on two rails against the slice's 1.8%
(``runs/excerpts/slice_open_S6.txt``):

.. code-block:: text

   OPEN  ir           1 of 3 items passed, 338 s
           fail drop/VDD: 2.1286 % (at most 1.8), 14.9 mV at input2334 (11.691, 13.23)
           fail drop/VSS: 5.1476 % (at most 1.8), 36 mV at u_cfg_master.chain_req_data[18]$_DFFE_PP_ (22.869, 14.04)

VDD_XB passed at 1.60% (tile 7).

Method
------

Run S6-IR rebuilt the three supply nets of run S6's final database in a
scratch OpenROAD session (``build/h_ir2``, 2 threads for the grid, one for
each net's analysis): every swire and pin of VDD, VSS and VDD_XB was
removed, a variant of ``flow/scripts/slice_pdn.tcl`` sourced in place of the
floorplan stage, the bump map's feed points written for the new M9 straps
by ``scripts/bump_map.py``, and ``analyze_power_grid`` run on each net with
sign-off's layer resistances, sign-off's per-instance power of run S6 and
its tile power of 18.25 mW (run T8). The first trial repeats sign-off's
figures exactly (2.13%, 5.15%, 1.60%). Each trial took about 2 minutes.

Diagnosis
---------

Sign-off's voltage files of run S6, read row by row and by zone:

* VSS: one row is 36.0 mV at its worst, the rows next to it 13.2 and
  12.3 mV. That row's rail lies at y = 14.04 um, the top edge of the south
  region's last row, 0.55 um below tile 0. Its M5 straps stopped at
  13.52 um: the tiles' macro grid had a halo of 0.5 um, and the via stack
  onto the rail at 14.04 um did not fit below it. The row's cells drew their
  current along the 18 nm M1 and M2 rails from the side channels, 40 um
  away. VDD's last rail, at 13.77 um, had its vias.
* Outside that row, VDD reached 2.13% and VSS 2.13% in three places: the
  south region's west end (VDD, 55 um from its only VDD pad, B1_0), the
  north region's east end (VSS, 50 um from pad B0_16), and the port buffers
  in the side channels beside tile 0 (both rails), which stand in a column
  next to the tile's halo while the channel's one M5 pair stood 2.8 um (west)
  and 3.6 um (east) from it.
* VDD over the tiles reached 1.84% (tile 6), against 1.60% for VDD_XB. The
  tiles between two VDD pad rows (0, 2, 4, 6) are the worst; each M7 set of
  ten straps gave VDD two.

Dividing the resistance of one group of layers by ten showed where the
drop of the grid variant h9 (below) lies, at the worst points of VDD
(south) and VSS (north):

===================================== ============ ============
layers divided by ten                 VDD south    VSS north
===================================== ============ ============
none (h9)                             1.89%        1.91%
M9, V8, V9 and the pads               1.26%        1.15%
M8, V7                                0.94%        1.04%
M7, V6                                1.30%        1.28%
M6, V5, M5, V4                        1.18%        1.20%
M1 to M4, V1 to V3                    1.41%        1.51%
===================================== ============ ============

So the drop is spread over every level, and the end regions' local grid
(M5 straps 5.4 um apart, their via stacks and the rails) holds about a third
of it there: at the stock pitch each M5 pair serves 5.4 um of rails.

Trials
------

Each row adds to the one it names. Figures are the worst drop on each rail
over the whole slice.

======= ============================================================ ======= ======= ======
trial   grid                                                         VDD_XB  VDD     VSS
======= ============================================================ ======= ======= ======
base    run S6's grid                                                1.60%   2.13%   5.15%
h1      tiles' macro grid halo 0.3 um below and above a tile         1.60%   2.13%   2.11%
h2      h1, M7 set VDD_XB 4, VSS 3, VDD 3 (was 5, 3, 2)              1.64%   1.97%   2.11%
h4      h1, one more M5 pair in each side channel                    1.60%   2.12%   1.99%
h5      h1, h2 and h4                                                1.64%   1.97%   1.98%
h9      h5, end-region M8 straps of VDD_XB to VDD and VSS by turns   1.65%   1.89%   1.91%
h12     h9 without h4's pairs, M5 pairs every 2.7 um                 1.65%   1.64%   1.73%
h10     h12 and M6 pairs every 2.7 um                                1.65%   1.63%   1.69%
h15     h9, M5 pairs every 1.8 um                                    1.65%   1.57%   1.81%
h13     h12 and one M5 strap by each tile's halo                     1.65%   1.60%   1.71%
h16     h13 and the end-region M7 straps of VDD_XB to VDD and VSS    1.65%   1.59%   1.70%
h18     h13 with the end-region M8 straps of VDD_XB all to VSS       1.65%   1.67%   1.66%
f1      the committed script (same grid as h18)                      1.65%   1.67%   1.66%
======= ============================================================ ======= ======= ======

Not adopted: M6 at 2.7 um (h10) would take about a third of M6's tracks in
the end regions for 0.04 points; M5 at 1.8 um (h15) moved the periodic
pairs away from the east channel's buffer column and made VSS worse; the
end-region M7 pieces (h16) gained 0.01 points for a second post-processing
step.

Fix
---

``flow/scripts/slice_pdn.tcl`` (grid f1):

* the tiles' macro grid has a halo of 0.3 um below and above each tile, so
  the M5 straps reach the rail of the row next to the tile;
* M5 pairs every 2.7 um (``SLICE_M5_PITCH``), one in the middle of the west
  side channel as before, and one more M5 strap 0.1 um from the tile's halo
  in each side channel, of the net that the nearest periodic strap does not
  carry (VDD at x = 5.676 um, VSS at x = 86.700 um);
* M7 sets of ten: VDD_XB VSS VDD VDD_XB VSS VDD VDD_XB VSS VDD VDD_XB;
* the four M8 straps of VDD_XB that lie wholly in the end regions become
  VSS straps, with vias to the VSS straps of M7 and M9 that cross them.

The M8 and M9 sets, the bump map and the pads are unchanged.

Grid rules: the router's rule check (``drt::check_drc``) on the floorplan
database of run S7, which holds the new grid and no signal wires, found no
marker in three windows 40 um tall across the whole width, at the south
end, the north end and the middle of the column. Sign-off's drc then judges
the routed slice.

Result
------

Run S7 rebuilt the slice from the floorplan with this grid (``make
slice-final``, scripts of 9de30c5): global route without overflow, detailed
route and ECO with no DRC marker, setup +13.7 ps at SS and hold +5.7 ps at
FF in the ECO's own timing. Sign-off's ``ir`` on it, with the two open
items of run S6 still listed (``runs/excerpts/slice_ir_S7.txt``):

.. code-block:: text

   FAIL  ir           3 of 5 items passed, 320 s
           fail pending/drop/VDD: nothing fails under the pending row eland_rt:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row eland_rt:ir:drop/VSS: remove the row
   "1.6674 % (at most 1.8), 11.7 mV at _08292_ (12.555, 13.23)"
   "1.6579 % (at most 1.8), 11.6 mV at u_col_end_south.segment_out[43]$_DFF_P_ (80.595, 13.5)"
   "1.6476 % (at most 1.8), 11.5 mV at u_tile7 (46.188, 642.501)"

============ ============ ============ ==================
rail         run S6       run S7       trial f1 (on S6)
============ ============ ============ ==================
VDD          2.13%        1.67%        1.67%
VSS          5.15%        1.66%        1.66%
VDD_XB       1.60%        1.65%        1.65%
============ ============ ============ ==================

The two rows then left the open items. The margin is 0.13 to 0.15 points
on each rail; the worst points stay in the south region and at tile 7,
where the next gain would need more metal than M5 and the M8 straps of the
end regions give (the trials above show what each step bought).
