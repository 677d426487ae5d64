Tile routed again with the ground joined, and its ECO
=====================================================

After the first sign-off (``tile_route_01.rst``) the tile was rebuilt from the
power grid on, with the fence's VSS rails joined to the ring's across the gap,
and routed again: no global-route overflow (41.6% of the derated tracks in
use, M2 at 58%), no router violation after 6 iterations, 32 minutes of
detailed routing. The placement and the clock tree came out as in the first
build, to the picosecond.

The routed tile missed setup at SS in both functional modes and hold at FF
on one port path. ``flow/scripts/tile_eco.tcl`` is the ECO stage. A first
version repaired timing with the resizer on the routed database and routed the
touched nets again. It failed three ways: the resizer crashed in its buffering
and buffer removal moves (``makeBufferedNet failed``, then signal 11 in
``Resizer::stitchTrees``) because new nets have no parasitics on extracted
wires; the incremental detailed route stopped on connectivity breaks of nets
that the ECO had not touched (``checkConnectivity break, net e_seg_in[13]``);
and a database written after ``extract_parasitics`` lost six router patches,
which sign-off's LVS then found missing from the GDS (``gds/wires``).

The ECO now changes threshold voltages only, which needs no placement or
routing change: cells on the setup paths that miss go from RVT to LVT of the
same function and size. The swaps are found on extracted wires in one session
for each functional mode, because each mode's port budgets count from the
mean arrival of the registers that its clock reaches (with the XB clock
stopped in ``func_xboff`` the mean moves by 4 ps), and a last session applies
them to the router's database without extraction.

.. code-block:: text

   func:        setup round 0: 14 cells to LVT, round 1: 2, round 2: 0
   func_xboff:  setup round 0: 25 cells to LVT, round 1: 2, round 2: 0

A first pass swapped cells on paths that missed (16 in ``func``, 27 in
``func_xboff``); sign-off then still found ``func_xboff`` 0.6 ps short, so the
swaps now take every path within 3 ps of a miss (25 and 38 cells).

======================= =========== =========== =============
figure                  routed      after ECO   sign-off
                        (own RCX)   (own RCX)   after ECO
======================= =========== =========== =============
setup WNS func, SS      -9.7 ps     +3.1 ps     met
setup WNS func_xboff    -6.2 ps     0 ps        -0.7 ps
hold WNS, FF            -3.1 ps     -3.1 ps     -4.1 ps
cells swapped                       63
======================= =========== =========== =============

The remaining setup miss is a port path whose input drives 20 fF of wire to
a buffer far from the pin, with every cell already LVT: timing repair before
routing removed the port buffer that ``buffer_ports`` had placed at the pin.
Keeping the port buffers through repair is the fix for the next build.

The hold miss is the port path ``chain_in_count[2]`` to
``u_slot_seq/chain_out_count[2]``: one RVT hold buffer, and the capture
register's clock arrives 25 ps after the mean arrival that the port's zero
minimum delay counts from. A threshold swap cannot slow it further, and a new
buffer needs the incremental route that failed above.
