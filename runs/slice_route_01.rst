Slice global route over the tile column
=======================================

The slice routes signals on M2 to M7 and keeps M8 and M9 for the grid
(``flow/scripts/slice_route.tcl``, ``make slice-route``, 4 threads). Over a
tile only M7 is free, because the tile's abstract obstructs M1 to M6 across
its whole area, and M7 itself carries the slice's VDD, VSS and VDD_XB straps
(0.544 um every 1.6 um), so about a third of its tracks are taken.

First route: no convergence
---------------------------

With clock nets on M4 to M7, the stock global router never used M7:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              463779         32648            7.04%             0 /  1 / 1440
   M5              344762         25100            7.28%             0 /  3 / 1627
   M6              211901          4689            2.21%             3 /  0 / 61
   M7              165101             0            0.00%             0 /  0 /  0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_pair0

The overflow was in whole tile heights of gcells (144 in a column), on the
nets that pass a tile: the eight trunk nets, and five repeater nets that
``repair_design`` had put on ``scan_en`` and ``test_mode`` on their way up
the column to each tile's south edge. The router assigns layers by via
count, so it left them on M3 and M5 over the tiles, where nothing is free,
and its rip-up worked on the two-dimensional overflow, which M7's capacity
hid. It did not converge in 130 extra iterations (40 minutes). Obstructions
added over the tiles by script changed nothing. The CUGR router
(``-use_cugr``) put those nets on M7 in five seconds, but left 213 of wire
overflow at the north edge and routes that missed pins, on which
``repair_design`` stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_col_end_south.tile_in_data\[30\]$_DFF_P_/QN' and net '_01760_' at grid
   (37335, 4275): found route to 3 pins, expected 4

Fix
---

Clock nets now route on M6 and M7, and every signal net whose pins lie on
both sides of a tile is tagged as a clock net so that it takes the same
layers (12 nets). The first global route runs before the constraints are
read. With the clocks known to the timer, the router routed the clock nets
first, held them, and again did not converge in 120 iterations; without
them the same database converged:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M7              165601          4560            2.75%             0 /  0 /  0
   Total          1880378        200169           10.65%             0 /  0 /  0

============================= =============== ===============
figure                        clocks M4-M7    clocks M6-M7,
                                              column nets too
============================= =============== ===============
global route overflow         3,129 (3 it.)   0
extra iterations              over 130        257
M7 usage                      0%              2.75%
============================= =============== ===============
