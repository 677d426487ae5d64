Slice clock trunk from measured segments
========================================

Run S5 reached the tile pins 384 to 423 ps after the ``clk`` port at SS,
against the trunk's share of 300 ps, and the flat timing gave 714.4 ps of
insertion and 140.4 ps of skew. The trunk was redesigned from the delay of
one extracted M7 segment, on copies of the S5 databases in ``build/h_trunk``
(3 threads). Judged at the clock tree stage and on the trunk routed alone;
the signal route and the final stage were not run.

Cause
-----

The routed trunk of S5 ran on M7 tracks next to one another at the die's
west edge, and its tile legs crossed the horizontal channels on M2 or M4.
Its extraction (``build/slice/results/6_final.spef``) shows the coupling:

.. code-block:: text

   net             C total  coupling  R
   clock_riser2    18.7 fF  15.6 fF   1,216 ohm   (82 um)
   clock_lower     34.1 fF  26.3 fF   2,552 ohm   (180 um)
   clock_u_tile1    5.7 fF   0.0 fF   1,414 ohm   (42.8 um of M2)
   clock_u_tile3    3.9 fF   0.0 fF     866 ohm   (43.2 um of M4)

That is 0.23 fF/um, against 0.085 fF/um for an M7 wire with no neighbour
within 0.288 um. Six leaves crossed on M2 and two on M4, which alone set the
tile pins tens of picoseconds apart.

Segment characterisation
------------------------

``scripts/trunk_segment.tcl`` builds chains of six buffers with M7 wires
drawn on a track between two straps, over M2 filled as in the side channel,
extracts them with the kit's rules and times the middle stages at SS and FF.
BUFx8, BUFx12f, BUFx16f and BUFx24 in LVT and SLVT, 50 to 300 um, open,
dense and split (``build/h_trunk/trunk_segment/trunk_segment.txt``):

.. code-block:: text

   source     context master               spacing  stage  per100um(SS)  slew
   extracted  open    BUFx12f_ASAP7_75t_SL  150     37.6   25.1          48.5
   extracted  open    BUFx12f_ASAP7_75t_SL  200     49.6   24.8          74.0
   extracted  split   BUFx12f_ASAP7_75t_SL  150     44.5   29.7          60.5
   extracted  dense   BUFx12f_ASAP7_75t_SL  150     71.7   47.8         120.1
   extracted  open    BUFx16f_ASAP7_75t_L   150     46.0   30.7          48.2
   estimate_m7 open   BUFx12f_ASAP7_75t_SL  150     50.0   33.4          73.4
   estimate_open open BUFx12f_ASAP7_75t_SL  150     37.7   25.2          48.7

BUFx12f SLVT is the fastest at every span. The flow's M7 estimate (0.147
fF/um) overstates an open track by a third; with 0.085 fF/um it matches the
extraction within 0.2 ps a stage. The estimate takes clock figures only for
nets marked as clock nets.

Fix
---

``flow/scripts/slice_cts.tcl``: five BUFx12f SLVT stages from the port to
each tile pin (root, one riser repeater, middle, quad, pair) where S5 had
nine BUFx16f LVT; the pair splits drive the tile pins with no leaf buffer;
the buffers stand in the middle of the M7 gap nearest the side channel's
middle (x 3.94 um); clock wires estimated at 12.5 ohm/um and 0.085 fF/um;
the region taps sit beside the pair splits; the trunk's nets are recorded in
the database for the route stage. The delay lines still take their target
from the tile view's clock tree path at SS in every run.

``flow/scripts/slice_route.tcl``: the trunk routes first and alone, on the
seven M7 tracks of the side channel that lie at least 0.288 um from a strap
(M7 closed elsewhere, M2 to M5 closed except round its buffers and the tile
pins), is extracted, and is held as special wiring with M6 and M7 closed
0.288 um beside it while the signals route; it is set back to an ordinary
net before each database is written. Two attempts failed on the way: a
0.288 um spacing rule stopped the global router (GRT-0229, the rule counts
as ten tracks) and, given after global routing, was ignored by the detailed
router; M7 obstructions 0.072 um from the open tracks made the router break
the trunk at every window and bridge it on M6 (166 vias on the root net);
at 0.080 um, past the corner spacing, the wires run straight.

Figures
-------

.. code-block:: text

   build/h_trunk/reports/4_cts_clock_tree.txt
   corner  group                       count   min ps   max ps  mean ps   spread
   slow    tile clock pins                 8    210.2    210.7    210.4      0.5
   slow    tile registers (view)           -    352.6    398.9    375.7     46.3
   slow    clk south registers          1037    368.5    377.7    375.1      9.2
   slow    clk north registers           917    374.3    381.6    376.3      7.3
   fast    tile clock pins                 8    159.8    160.1    160.0      0.3
   fast    clk south registers          1037    248.2    254.3    252.2      6.0
   fast    clk north registers           917    253.2    259.0    254.9      5.8

The trunk routed alone and extracted (``5_0_trunk.spef``), with the other
clock nets estimated, gives these tile pin arrivals:

.. code-block:: text

   pin            SS ps   FF ps
   u_tile0/clk    235.3   173.7
   u_tile1/clk    235.9   174.2
   u_tile2/clk    218.9   158.3
   u_tile3/clk    218.3   157.8
   u_tile4/clk    209.8   150.9
   u_tile5/clk    209.8   150.9
   u_tile6/clk    211.3   152.2
   u_tile7/clk    210.9   151.8

The upper half matches the estimate. In the lower half, where four trunk
nets share the channel between 160 and 230 um, the router moved the middle
and riser nets between tracks on short M6 jogs, and took the lower quad's
branch to pair 0 once across the channel under tile 1 and back (85 um of
M6), which puts pair 0 21 ps behind pairs 2 and 3.

================================== =============== ==================
figure                             S5              this run
================================== =============== ==================
stages, port to tile pin           9 BUFx16f LVT   5 BUFx12f SLVT
trunk cells                        21              9
tile pins, clock tree stage, SS    336.3 ps        210.4 ps
tile pins, routed, SS              384 to 423 ps   210 to 236 ps
tile pin spread, routed, SS        39 ps           26 ps
tile pins, routed, FF              264 to 296 ps   151 to 174 ps
end regions against tile mean, SS  +3.5 / -4.5 ps  -0.6 / +0.6 ps
end regions against tile mean, FF  -1.2 / -3.0 ps  -5.3 / -2.6 ps
setup WNS SS / hold WNS FF, CTS    +72.6 / +11.7   +97.7 / +12.1 ps
slice cells after CTS              21,411          19,701
================================== =============== ==================

Global route then ran with the trunk held (``5_1_grt``): no overflow, the
trunk set back to ordinary wiring with no special wire or keep-out left, and
the trunk's extraction read over the global route's estimate:

.. code-block:: text

   build/h_trunk/reports/5_1_grt_clock_tree.txt
   slow    tile clock pins                 8    209.8    235.9    218.8     26.1
   slow    tile registers (view)           -    352.2    424.1    388.1     72.0
   slow    clk south registers          1037    388.8    394.4    393.7      5.6
   slow    clk north registers           917    350.7    355.5    355.1      4.9
   fast    tile clock pins                 8    150.9    174.2    158.7     23.3
   setup WNS SS +80.0 ps (S5 +36.9), hold WNS FF +3.5 ps (S5 +8.5), 1,050 hold buffers

The north region came 33 ps before the tile mean, against 0.6 ps at the
clock tree stage: its delay line was set on the placement estimate, and the
tap's long net to the region's root reads faster on the global route. The
lines are set once, at the clock tree stage, and would need setting again
on routed wires.

S5's routed figures are the final stage's with the trunk routed among the
signals; this run's are the trunk's own extraction before the signals are
routed beside it, which the held keep-out is meant to preserve.

With ``T`` the tile's pin-to-register insertion at SS without derate, the
flat insertion will be ``1.05 (236 + T_max)`` ps and the flat skew
``1.05 (26 + T_max - T_min)`` ps: 510 ps for ``T_max`` of 250 ps, and 80 ps
only if the tile's own spread stays within 50 ps.

Not done
--------

- The routed trunk's spread of 26 ps is over its 20 ps share. Giving each
  trunk net a track of its own in the lower half, or closing the crossing
  under tile 1 to the lower quad, should bring it to the upper half's 1.5 ps.
- The trunk pass ends after ten detailed-routing iterations with 11
  violations, every one against the temporary M3 to M5 obstructions in the
  horizontal channels, which are removed before the signals route. The
  signal route, the final stage, sign-off (drc, lvs, parasitics) and the
  flat timing were not run on this trunk.
- The SLVT share was not measured with ``make slvt-check``, which reads the
  final netlists. The global-route database holds 122 SLVT cells among the
  slice's 20,728 own cells, all of them clock cells.
- The north region's delay line is 33 ps short at global route.

The trunk pass and its hold were not taken into the flow: with 26 ps of
spread and the trunk pass's open violations, run S6 routes the trunk with
the signals as run S5 did, on the new stages and tracks.
