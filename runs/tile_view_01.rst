Tile Liberty view timed without its wires
=========================================

The slice is timed and clocked against the tile's Liberty views
(``eland_tile_SS.lib``, ``_TT`` and ``_FF``, written by ``make slice-views``).
The views of run S5 gave 142 to 188 ps from the tile's ``clk`` pin to its
registers at SS, while the tile's own sign-off (run T7) gave a mean of 236 ps
and flat timing of run S5 put a register of ``u_tile1`` 237 ps behind its
pin. The slice's end-region delay lines and its sign-off timing were built
on those views.

Cause
-----

The view script extracted the routed tile with ``extract_parasitics`` and
then wrote the view. Extraction only fills the database, and the timer
reads parasitics from a SPEF, so every net of the view's session was timed
without wire delay. The session's own annotation report shows it:

.. code-block:: text

   no parasitics: Found 25836 unannotated drivers.
   after extract_parasitics: Found 25836 unannotated drivers.
   after read_spef: Found 1 unannotated drivers.

The view of run S5 and a view written from the database of run T7 by the
same script carry the same clock tree path to 0.01 ps, so the tile's ECO is
not part of the difference. Three smaller faults came to light on the way:

- ``clk`` and every input had an ideal edge, because the driving cell is
  taken out of the constraints. A 25 ps slew at ``clk`` adds 7 ps to both
  ends of the clock tree path at SS.
- ``write_timing_model`` leaves out derates and uncertainty, and the slice
  derates the view's delay arcs but not its checks or clock tree path. The
  tile's own 5% derates were lost on the setup and hold arcs (up to 27 ps of
  hold at SS and 15 ps at FF, on segment inputs) and on the
  clock tree path.
- ``write_timing_model`` builds each clock-to-output table from the output
  driver's cell table. With the wires read, it still missed the timer by up
  to 27.9 ps at SS (``w_seg_out[19]``, view faster) and 11.6 ps at FF.

The Vt libraries were not at fault: the tile uses RVT and LVT cells only,
and the script reads all three flavours. ``TILE_VIEW_ODB`` picks
``6_final.odb``, the ECO'd routed tile.

Fix
---

The view script writes the extracted SPEF and reads it back, and fails
when a loaded driver has no parasitics. The pins get the slews that flat
timing of run S5 measured at the tile pins (``clk`` 24, 22 and 21 ps, other
inputs 19, 12 and 9 ps at SS, TT and FF, set in the slice makefile). After
``write_timing_model`` the timer fills the view: the clock tree path and the
setup and hold arcs with the tile's derates, from the register arrivals and
from each input's slack with an input delay of 0, and the clock-to-output
tables without derates, one load of the table at a time. Each corner still
has a session of its own.

Check
-----

``scripts/flat_timing.tcl`` has a tile view step (``make tile-view-check``,
which ``make flat-timing`` runs first). It reads the tile's final netlist and
the flow's SPEF at SS, TT and FF, times them as the slice sees the view, and
fails when the clock tree path (rise and fall) or any setup, hold or
clock-to-output arc differs from the view by more than 5 ps. ``make tile-view-check-case`` cuts
the clock tree path of the SS view to three quarters and expects the failure:

.. code-block:: text

   FAIL: view SS max clock tree path 198.8 ps, tile 265.1 ps, within 5 ps

On the views of the committed script (written from run T7's database in
``build/h_view/before``) the step fails every comparison at every corner:

.. code-block:: text

   FAIL: view SS min clock tree path 142.4 ps, tile 192.9 ps, within 5 ps
   FAIL: view SS max clock tree path 188.2 ps, tile 265.1 ps, within 5 ps
   FAIL: view SS hold arcs within 5 ps over 1742: worst 75.8 ps at resp_in_valid fall, view 43.4 ps, tile 119.2 ps
   FAIL: view SS clock-to-output arcs at 2.88000 fF within 5 ps over 1732: worst 250.9 ps at w_seg_out[29] fall, view 294.3 ps, tile 545.2 ps

Results
-------

Views of the tile of run T7, checked by ``make tile-view-check`` with
``STATIC_TILE_VIEWS=build/h_view/views``, on the netlist written from run
T7's sign-off database and its sign-off SPEF, because ``build/tile/results``
was rebuilt while the check ran. Clock tree path from ``clk`` to
the earliest register (early) and the latest (late), in ps, with the
tile's 5% derates. The mean is midway between early and late arrival,
averaged over the 3,733 registers.

====== ============== ============== ============== ======= ==============
corner view, run S5   fixed view     tile, timed    mean    worst arc gap
====== ============== ============== ============== ======= ==============
SS     142.4 - 188.2  192.9 - 265.1  192.9 - 265.1  222.4   0.0 ps
TT     106.1 - 138.6  142.6 - 202.9  142.6 - 202.9  166.4   0.0 ps
FF      85.4 - 109.8  113.6 - 167.2  113.6 - 167.2  134.4   0.0 ps
====== ============== ============== ============== ======= ==============

The views of the committed script missed the tile by up to 390 ps on setup
(``scan_en``), 76 ps on hold and 251 ps on clock-to-output at SS. The tile's sign-off mean
of 230 ps in ``func`` at SS is 7.6 ps above the mean here, because its
constraints drive ``clk`` through a BUFx2, whose delay the slice counts in
its own trunk.

Not done
--------

The slice was not rebuilt on the new views, so its end-region delay lines,
sign-off timing and flat timing still rest on the views of run S5. The
input slews are one figure a corner, while the data pins of run S5 saw 0.3
to 260 ps at SS. Each clock-to-output arc holds the latest path, so the
slice's early derate is applied to that path and not to the earliest one.
The output transition tables are still those of ``write_timing_model`` and
are not checked.
