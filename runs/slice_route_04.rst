Slice run S6: new trunk, grid, scan chain and ECO on the tile of run T8
=======================================================================

Run S6 built the slice from synthesis on the tile of run T8 (views written
by the corrected abstract, ``make tile-view-check`` 0.0 ps at every corner)
with the scripts of commits c3eaa8e to b06dc04 and the bump map of
9472b65: the SLVT BUFx12f trunk, the upper grid sized from the current
budget, chain 5 for the south region's ``clk`` flops, and the ECO stage
with its end-region trim. The trunk routed with the signals, as in run S5:
the trunk pass before the signals (slice_trunk_01.rst) was not taken in.

Route and ECO
-------------

Global routing put the port buffers, which the floorplan leaves firm side
by side, into overlap when repair resized them (DPL-0033); the route stage
now legalises them with the rest. On extracted wires the routed trunk came
slower than its estimate, and the end regions' delay lines, set at the
clock stage, left the south region 52.6 ps and the north 20.5 ps after the
tiles' registers. The port budgets count from the slice's own registers, so
198 port paths into the tiles missed setup at SS.

.. code-block:: text

   corner  group                       count   min ps   max ps  mean ps   spread
   slow    tile clock pins                 8    306.2    336.7    321.9     30.5
   slow    tile registers (view)           -    455.9    540.9    498.4     85.0
   slow    clk south registers          1037    543.4    555.2    551.4     11.8
   slow    clk north registers           917    515.8    524.6    519.3      8.9
   south region: mean 551.4 ps, target 498.9 ps, 5 steps of 17.5 ps, now 2
   north region: mean 519.3 ps, target 498.9 ps, 4 steps of 18.7 ps, now 3
   end regions after the trim: south 505.7 ps, north 503.3 ps, target 498.9 ps

The ECO's first round set both lines again on the extraction, added 697
hold buffers and upsized three INVx1 that drove tile segment pins over
their slew limit, and routed the slice again from its guides with no
violation. The second round found nothing to mend.

=================================== ================= =================
figure (ECO's sessions, ``func``)   routed (5_route)  after the ECO
=================================== ================= =================
setup WNS at SS                     -27.2 ps (198)    +12.8 ps
hold WNS at FF                      -7.3 ps (57)      +7.1 ps
slew misses                         7                 0
own cells                           19,868            20,563
=================================== ================= =================

Sign-off and flat timing
------------------------

Sign-off (``make slice-signoff``, recorded) passed slack in every mode at
SS, TT and FF on the tile views, electrical, equivalence, RTL, LVS, routing,
gate simulation and the bench; the six hold rows and the VDD_XB row of the
open items had nothing left under them. It failed static IR drop on VDD
(2.13%) and VSS (5.15%): the top row of the south region, under tile 0,
lies above the end region's M5 straps, which stop at the tile's halo, and
its cells draw their current along the M1 and M2 rails; the port buffers in
the side channels beside tile 0 read up to 2.13% as well. The row and the
straps are fixed in the floorplan and the grid, so the fix waits for the
next build.

Flat timing of both final netlists with their extraction
(``make flat-timing``) passed in ``func`` and ``func_xboff`` at SS and FF:
insertion 568.4 ps at SS against 595, skew 64.0 ps at SS and 53.4 ps at FF
against 100, setup +4.9 ps and hold +7.9 ps.

===================== =================== ===================
figure                run S5              run S6
===================== =================== ===================
flat insertion, SS    714.4 ps            568.4 ps
flat skew, SS / FF    140.4 / 102.7 ps    64.0 / 53.4 ps
flat setup, SS        -89.7 ps            +4.9 ps
flat hold, FF         -14.0 ps            +7.9 ps
hold on the views, FF -9.8 ps             met
IR VDD / VDD_XB / VSS 5.53 / 9.21 / 3.43% 2.13% / met / 5.15%
===================== =================== ===================

With the hold and VDD_XB rows taken off the open items, a rerun of ``ir``
and ``slack`` alone (``signoff run --only ir,slack``) passed slack (54 of
54) and read ``ir`` OPEN on the two listed rows (excerpt
``slice_open_S6.txt``), so the whole run's failures are all on the list.
