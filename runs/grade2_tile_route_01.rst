Grade 2 tile, first routed run
==============================

Run T10 took the grade-2 tile placed in the trial (``grade2_place_01.rst``)
through scan stitching, the clock tree, routing, the ECO and the final stage
(``make GRADE=2 tile-final``, 8 threads, scripts of 4a909d4), and then
through sign-off (``make GRADE=2 tile-signoff``).

Timing by stage
---------------

=============================== ========= ========= ============ ==========
stage                           setup SS  TNS       hold FF      cells
=============================== ========= ========= ============ ==========
placement (estimated wires)     +8.5 ps   0.0       n/a          23,183
clock tree                      -0.7 ps   -1.4 ps   +10.8 ps     25,533
global route                    +0.2 ps   0.0       +9.9 ps      25,538
routed, extracted, ``func``     -22.5 ps  -231.6 ps +9.5 ps      25,538
after the ECO's edits, ``func`` +5.0 ps   0.0       +9.5 ps      25,575
final stage's extraction        +1.9 ps   0.0       +6.5 ps      25,575
sign-off, ``func``              +1.9 ps   0.0       +6.5 ps      25,575
sign-off, ``func_xboff``        -1.0 ps   -1.0 ps   +6.5 ps      25,575
=============================== ========= ========= ============ ==========

The first ECO (scripts of 6f36279) stepped 102 cells one
threshold faster and left the clamp enable to ``scan_out[1]`` at -1.4 ps,
with every cell on it but the register and the clamp already at its last
step. The register then took its RVT to LVT step (4a909d4), which ended the
ECO's own timing at +5.0 ps with 104 cells stepped. That path is +29.3 ps at
sign-off. After routing the edits, sign-off read ``func_xboff`` 6 ps worse
than the ECO did, on ``n_seg_in[17]`` into a fallback segment register
(-1.0 ps).

The final tile has 25,575 cells: 17,187 RVT, 6,839 LVT and 1,549 SLVT (509
of them in the clock tree), with 3,457.4 um2 of cell area and 21.92 mW at
the workload (0.044 mW leakage, TT). Clock latency is 185.9 ps at SS and
skew 40.9 ps.

Sign-off
--------

``SIGNOFF FAIL eland_tile_g2``: 23 checks passed, and grid, ir, lvs, slack
and record failed (record has no grade-2 row yet).

::

    grid   connected/VDD_XB : 565 pins and shapes are cut off: PHY_EDGE_ROW_49_XB_Left_192/VDD, ...
    lvs    opens : 1 of 26140 nets open: VDD_XB (hold4992/VDD on M1 at 42.471 66.150 um does not reach port VDD_XB)
    ir     drop/VSS : 0.35229 % (at most 0.35), 2.47 mV at u_fallback/eco_buffer6737 (78.948, 2.16)
    slack  setup/func_xboff/SS : -0.001034 ns, n_seg_in[17] to u_fallback/g_segment[33].segment_q$_SDFF_PP0_/D

The grid and LVS faults have one cause. The grade-2 outline put the fence
49 rows above the core's edge, an odd count, so the fence's edge rows had
their VDD_XB rail on the row boundary that the ring's VDD rail takes. pdngen
dropped the vias of both edge rails (PDN-0195, 40 warnings at y = 14.314
and 66.146 um), and the first and last rows of the fence, 565 pins, lost
VDD_XB. Grade 1's fence started 48 rows up and never met it. The floorplan
now snaps the fence to an even row count (7516e78), which puts it at
y = 14.580 um with VSS on both edges, and pdngen drops no via.

The VSS drop of 0.352% exceeded the 0.35% tile share by 0.7%, at the
south-east corner, against the 0.30% that the plan estimated. The split is
now 0.38% for the tile and 2.02% for the slice, which still adds to 2.4%.

The ECO now asks 10 ps of setup slack in grade 2 (5 ps in grade 1), to
cover the difference between its timing and sign-off's after the edits are
routed. Run T11 rebuilds the tile from the floorplan with these fixes.

What was not run: the tile's flat timing in the slice, its scan and
power-down simulations and the SLVT share check, which wait for the slice.

Run T11
-------

Run T11 rebuilt the tile from its floorplan on the scripts of 7516e78: the
fence at y = 14.580 um (50 rows up), the ECO's setup target at 10 ps, and
the IR split at 0.38% and 2.02%. pdngen dropped no via.

=============================== ========= ========= ============
stage                           setup SS  TNS       hold FF
=============================== ========= ========= ============
clock tree                      +4.6 ps   0.0       +10.9 ps
global route                    -6.1 ps   -7.9 ps   +7.9 ps
routed, extracted, ``func``     -21.1 ps  -364.0 ps +6.8 ps
after the ECO's edits, ``func`` +10.1 ps  0.0       +8.7 ps
sign-off, ``func``              +2.1 ps   0.0       +8.1 ps
sign-off, ``func_xboff``        +0.1 ps   0.0       +8.1 ps
=============================== ========= ========= ============

The ECO stepped 242 cells one threshold faster (210 in ``func``, 32 in
``func_xboff``). The tile has 25,585 cells: 17,253 RVT, 6,892 LVT and 1,440
SLVT, with 3,463.8 um2 of cell area and 22.06 mW at the workload.

``SIGNOFF FAIL eland_tile_g2``: 25 checks passed. Grid and LVS now pass.

::

    ir          drop/VSS : 0.38 % (at most 0.38), 2.66 mV at clock_ring_east_buffer (78.57, 2.16)
    electrical  slew/func/FF : 6 pins over; worst u_xbar/_6812_/A1 0.322 ns (at most 0.32)

The ECO had found the worst slew at 291 ps at FF (91% of the limit) before
its edits were routed, and the routed net reached 322 ps. The ECO now mends
nets above 90% of the limit in grade 2 (run T12). The VSS drop reaches the
tile's share at the same south-east corner as in T10, 2.2 um above the
die's edge. The grid there has not been analysed further.

Run T12
-------

Run T12 repeated T11's ECO and final stages with the ECO's slew share at
90% (a4945c5). The slew round mended 6 nets, and the worst slew before
routing the edits was 285.8 ps (89.3%).

``SIGNOFF FAIL eland_tile_g2``: 26 checks passed, electrical and ir among
them, and slack and record failed.

::

    slack  setup/func_xboff/SS : -0.000542 ns (at least 0), w_seg_in[37] to u_fallback/g_segment[117].segment_q$_SDFF_PP0_/D; 1 of 3374 endpoints miss

``func`` closes at +1.2 ps and hold at FF at +8.6 ps. The IR drop reads VDD
0.36%, VDD_XB 0.22% and VSS 0.37% against 0.38%. The tile has 25,585 cells
(17,253 RVT, 6,892 LVT, 1,440 SLVT), 3,463.9 um2 of cell area and 22.07 mW
at the workload, and its clock latency is 183.6 ps with 45.1 ps of skew.

Each run moved a west or east input path by a few ps between the ECO's own
timing and sign-off, after the ECO's edits were routed (T10: -1.0 ps, T12:
-0.5 ps, both on fallback segment inputs in ``func_xboff``). The threshold
swaps keep every wire, so a last swap-only round on the routed and extracted
database would not move them again. Run T13 adds that round.

Run T13
-------

Run T13 is T12's database with the threshold trim stage of 171c5b7
(``make GRADE=2 tile-trim``, flow/scripts/tile_eco_trim.tcl) between the ECO
and the final stage. The trim extracts the routed ECO database once, with
the platform's extraction rules, and times it in one session for each
functional mode, both corners loaded. Each cell of a path under +3.0 ps at
SS takes one step of the grade's ladder (RVT to LVT, LVT to SLVT); a step is
undone if a pin of the cell or of a cell on its nets would fall below 7 ps
of hold at FF, or below its own hold if that was less. Registers step only
where no logic cell of the path can. No cell moves and no wire changes.

::

    session     paths under 3 ps   swaps   setup WNS at SS before, after
    func        1                  5       +1.4 ps, +4.4 ps
    func_xboff  4                  23      +1.2 ps, +6.1 ps   (func's 5 swaps applied first)

All 28 swaps are logic cells; no register moved. The trim's own timing read
``func_xboff`` 1.7 ps better than sign-off had on T12 (+1.2 against
-0.5 ps), within the 2 ps that sessions with both corners have differed from
sign-off's sessions of one corner each; the 3 ps asked of the trim cover
that difference.

``SIGNOFF FAIL eland_tile_g2``: 27 checks passed, slack, electrical, ir,
grid, lvs, drc and routing among them. Only record failed, since
``runs/signoff.csv`` has no grade-2 row before the release run.

::

    slack   setup +8.9 ps func/SS, +7.2 ps func_xboff/SS; hold +8.6 ps func/FF, +9.7 ps func_xboff/FF
    ir      VDD 0.36 %, VDD_XB 0.22 %, VSS 0.37 % (at most 0.38)
    figures cells 25,585, cell area 3,463.9 um2, power 22.07 mW, 20,940 timed endpoints

The swaps left the cell area and the power at T12's figures (22.074 mW).
T13's folder is grade 2's tile build (``build/grade2/tile``) from here on.

.. image:: grade2_tile_final.png
   :width: 400
