Metal-only drills E3 and E4: routing with every other wire held
================================================================

Drills E1 and E2 (``eco_drill_01.rst``) left the base-layer check failing on
M1 for a reason outside the change: the detailed router, given the routed
database, ripped up and rerouted nets that the change never touched. E2
showed new V1 vias on the end regions' clock nets, and E1, whose stage had
fallen back to routing every wire again after DRT-1231 stops, showed 9,510
via changes. E3 (the tile) and E4 (the slice) repeat the same two changes
(``tests/cases/eco_tile_drill`` and ``eco_slice_drill``) on copies of the
databases of runs T9 and S8 with the stages as they now stand.

How the stages route
--------------------

The edit step maps the patch's gates to spares as before and removes the
wires of the touched nets only. ``flow/scripts/eco_held_route.py`` then reads
the edited DEF into a scratch database, turns every other signal net's wire
into fixed special wiring (25,827 nets in the tile, 32,479 in the slice), and
runs global and detailed routing there, so that the router sees the held
wires as obstacles and routes the touched nets alone. Their wiring is copied
by name into the edited database, whose other wires are never rewritten.

The first try of E3 left two corner-spacing misses on M2 between a new wire
and a held one (``net3790`` and ``net4270``, ``spare_f03_low0`` and
``cross_data[47]``), and E4 one on M2 and three on M3. The router had ended
with no violation, and sign-off's routing and DRC checks found them. The
router does not judge that rule against fixed special wiring. The stage now
runs the router's own rule check on the box of the touched pins, in the
released database and in the spliced one, and each marker that is new and
touches a changed net becomes a blockage in the scratch for a second round.

.. code-block:: text

   E3 round 1: markers in the change's box 56 (base 54)
     new marker: Corner Spacing on M2 at [14.639, 53.316, 14.642, 53.334] between net3790, net4270
     new marker: Corner Spacing on M2 at [23.495, 40.662, 23.498, 40.68] between spare_f03_low0, u_xbar/g_output[0].cross_data[47]
   E3 round 2: markers in the change's box 54
     pass: no new marker in the change's box
   E4 round 1: markers in the change's box 91
     new marker: Corner Spacing on M2 at [35.632, 687.744, 35.635, 687.762] between _00073_, net9449
     new marker: Corner Spacing on M3 at [38.538, 7.426, 38.556, 7.429] between _00050_, net9019
     new marker: Corner Spacing on M3 at [67.374, 7.421, 67.392, 7.421] between _00050_, prdata[25]
     new marker: Corner Spacing on M3 at [72.306, 7.39, 72.324, 7.393] between _00050_, _04022_
   E4 round 2: markers in the change's box 87
     pass: no new marker in the change's box

A round takes about 3 minutes of routing and 2 of checking in the tile on 4
threads, and 6 and 3.5 minutes in the slice, whose box spans the column
because the change touches both ends (12.6 GB for the check).

Results
-------

========================== ============================ ============================
item                       E3, tile (OR2 in the fence)  E4, slice (AND2 at each end)
========================== ============================ ============================
spare taken                ``spare_f03_or20``, 7.78 um  ``spare_s1_and20`` 17.59 um,
                                                        ``spare_n1_and20`` 17.63 um
nets routed again          5 (sign-off's figure: 5)     10 (sign-off's figure: 10)
held nets                  25,827                       32,479
routing rounds             2                            2
V1 pads inside a pin       47                           53
V1 pads overhanging a pin  10                           12
stage timing, setup at SS  +6.4 ps (T9: +8.2)           +12.4 ps (S8: +12.2)
stage timing, hold at FF   +8.6 ps (T9: +8.7)           +6.7 ps (S8: +6.7)
========================== ============================ ============================

Sign-off of both (``make eco-signoff``, ``--only`` with bench and placement
added so that the locked goals have their figures):

================ ====================================== ======================================
check            E3                                     E4
================ ====================================== ======================================
frozen           fail: M1 alone, 5 nets                 fail: M1 alone, 10 nets
goals            pass, 8 of 8                           pass, 6 of 6
equiv, rtl       pass, 5 of 5 each                      pass, 6 of 6 each
routing, lvs     pass                                   pass
drc              pass (36 windows)                      pass (140 windows)
parasitics,      pass; slack 45 of 45, setup +6.1 ps,   pass; slack 54 of 54, setup +14.5 ps,
corners, slack   hold +8.6 ps                           hold +4.0 ps
electrical       pass                                   pass
placement        pass                                   pass
bench            fail: power test, seed 5               fail: 8 of 16 runs
================ ====================================== ======================================

Base layers, pins, pin order, outline, ports and the clock tree pass in
both. The M1 item names only the change's own nets, each for a new V1 via
(lines in ``runs/excerpts/eco_drill_E3_signoff.txt`` and
``eco_drill_E4_signoff.txt``), where E1 had 9,510 changes and E2 also named
the end regions' clock nets. Sign-off reads a V1 via's bottom pad as M1
wiring. The splice step's own check finds no M1 wire and no pad off a pin,
and it fails on an M1 wire added to the change (``make eco-footprint-case``).
Of the pads, 47 and 53 lie inside their pins, so that the mask is unchanged
there, while 10 and 12 sit on a horizontal part of a pin, which is 18 nm
tall against the pad's 22 nm, and do change the M1 mask by 2 nm at each
side. The M1 names are therefore not excepted, and the base-layer check on
M1 stays open. A change that keeps M1 exactly needs V1 vias in the base
layout on the spares' pins and the touched nets' other pins held on their
old access points.

The bench is written from the specification, so it fails on both changes of
function: in E3, output 0 passes input 0's words after power-up where the
specification has it idle until a select, and in E4 the end tile drops the
link's valid while turn-back is enabled. The throughput, latency and die
area goals are measured by the same runs and pass.

What was not run: the drills' DRC covers the windows that sign-off draws
(36 of 72 and 140 of 700), and gatesim, mutants, coverage, power and IR
were not run on the changed layouts.

Checks of the checks
--------------------

On E3, ``make eco-footprint-case`` adds an M1 wire to ``spare_f03_low0``
and the footprint check reports it (``M1 faults before 0, after the added
wire 1``). ``make eco-frozen-case`` moves ``spare_r09_inv0`` by a site and
swaps ``spare_f08_buf1`` to LVT in a copy of E3, and sign-off's base-layer
item fails on both (``fail base_layers: 4 changes``).

On E4 the same two cases fail as they must: an M1 wire added to
``spare_s1_low0`` is reported, and a moved ``spare_s0_inv0`` and a swapped
``spare_s0_buf0`` fail the base-layer item.

Both drills' stages were run a second time after the last edit of their
scripts (the finish step moved into a shared procedure), on 4 threads as
before, and the DEF and netlist of E3 and of E4 came out identical, byte
for byte, so the sign-off runs above stand for the committed scripts.
