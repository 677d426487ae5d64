Slice ECO on the routed database of run S5
==========================================

The slice ECO stage (``flow/scripts/slice_eco.tcl`` with its timing
sessions in ``flow/scripts/slice_eco_timing.tcl``) ran through its make
rules on a copy of run S5's ``5_route.odb``, with the tile views and
constraints of run S5, at 3 threads. The stage times its input at SS, TT
and FF on parasitics extracted with the kit's rules, then works in rounds:
each round reads that extraction, swaps threshold voltages on setup paths,
adds hold buffers and mends slew and capacitance, legalises the new cells
alone and routes the slice again, until a round finds no miss.

Cause
-----

Sign-off of run S5 missed hold by 9.8 ps at FF on 81 endpoints and by 1.5 ps
at TT on 4. Every one is a block-column segment input of tile 2 (51) or tile
3 (30), 48 on ``e_seg_in`` and 33 on ``w_seg_in``: a port buffer in the side
channel drives the tile pin about 1 um away. The port's input delay counts
from the mean register arrival, 353.8 ps at FF, while the clock reaches
these tiles' pins at 314.9 ps, and the tile view asks for 54.3 ps of hold
behind its pin. The route stage's hold repair, with 8 ps of margin on
global-route wires, had left these paths alone. The worst one, from the
stage's timing session on run S5's database:

.. code-block:: text

    353.75  353.75   clock network delay (propagated)
     12.48  367.29 v input1604/Y (BUFx2_ASAP7_75t_R)
      0.06  367.35 v u_tile2/e_seg_in[11] (eland_tile)
    314.85  314.85   clock network delay (propagated)
     54.28  377.13   library hold time
                     -9.78   slack (VIOLATED)

The stage's timing session read the same figures as sign-off on run S5 in
every corner and mode (hold -9.8 ps at FF on 81 endpoints, -1.5 ps at TT on
4, setup +18.7 ps at SS, +623.3 ps at SS in ``shift``).

Fix
---

Round 1 found 155 endpoints under the 5 ps hold target and buffered each
once with the smallest cell that reached the target: 127 BUFx2 (about 11 ps
at FF), 14 HB1xp67 (12 ps) and 14 HB2xp67 (21 ps). Each costs 24 to 43 ps of
setup at SS, and every buffered path kept 140 ps or more. 146 of them stand
in the side channels within 2 um of their tile pin, and 9 beside registers
of the south region. No setup path was short, and no pin missed its slew or
capacitance limit, so no cell was swapped or resized. Round 2 found no miss
and ended the stage.

.. code-block:: text

   hold endpoints below 5.0 ps: 155, buffers added: 155, still short: 0
   [INFO DRT-0199]   Number of violations = 4002.
   [INFO DRT-0199]   Number of violations = 336.
   [INFO DRT-0199]   Number of violations = 157.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   round 2: nothing left to mend in 5_eco_1

The first two attempts routed over the kept wires, with only the nets at
the new cells cut. The first stopped in the second iteration on a net that
the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_col_end_south.requester\[0\].entry\[36\]$_DFFE_PP_/SI does not have access point

The second, with that net's wire removed as well, stalled at 31 violations
for 57 iterations, 21 of them metal spacing, mostly between the supply rails
and the end regions' clock nets (``clock_south``, ``clknet_0_clock_south``,
``clock_north``, ``clknet_0_clock_north``, ``pclk``) on M1 and M2, the north
region included, where nothing had changed. The stage therefore removes
every wire and routes the whole slice again from its guides, as the route
stage does. The clock came out as before: the tile clock pins at 383.7 to
422.8 ps at SS and 263.8 to 296.4 ps at FF, the ``clk`` registers of the end
regions within 0.4 ps of their earlier arrivals and the ``pclk`` registers 2
ps earlier.

Results
-------

Worst slack in ps (failing endpoints in brackets), ``func`` mode, from the
stage's timing sessions; ``func_xboff`` reads the same.

================================ ================ ================
figure                           run S5 (5_route) after the ECO
================================ ================ ================
setup at SS                      +18.7            +19.5
setup at TT                      +156.8           +158.9
setup at FF                      +231.9           +233.1
setup at SS, ``shift``           +623.3           +623.2
hold at SS                       +19.4            +35.7
hold at TT                       -1.5 (4)         +14.2
hold at FF                       -9.8 (81)        +4.9
slew and capacitance misses      0                0
detailed route violations        0                0
own cells                        21,423           21,578
own cell area                    2,397.8 um2      2,408.9 um2
================================ ================ ================

The worst hold after the ECO is ``u_tile1/w_seg_in[49]`` at +4.9 ps, an
endpoint that had 5 ps before and moved with the reroute. The stage took
1,815 s at 3 threads with a peak of 10.2 GB: 24 minutes of detailed
routing, 27 minutes for round 1 in all, under a minute for each timing
session and for round 2. The final stage (``slice_finish.tcl``) ran on the
ECO's database, placed its fill and passed ``check_placement``, with the
same slack in its own summary.

Not checked
-----------

Sign-off was not run on the ECO's database, because the slice's sign-off
configuration names ``build/slice/results/6_final.odb`` directly. Flat
timing was not repeated. The threshold swaps and the slew and capacitance
step had nothing to act on in this run. Rounds start on misses at SS and
FF only, since their session loads those two corners; TT is timed in the
timing sessions. The stage has not yet run on a database of the current
flow, whose clock cells are SLVT.
