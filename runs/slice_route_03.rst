Slice on the side-channel trunk, first whole sign-off
=====================================================

Run S5 built the slice from global placement to GDS (``make slice-final``,
8 threads) on the views of the tile of run T6, with the trunk on one line
in the west side channel (run record Slice detailed route and the trunk
over the tiles) and M3 and M5 closed to the global router along that
channel, so that the trunk takes M7. Detailed routing converged in five
iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4170.
   [INFO DRT-0199]   Number of violations = 380.
   [INFO DRT-0199]   Number of violations = 216.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The sign-off run (``make slice-signoff SIGNOFF_FLAGS=--record``) and the
own checks then ran on that database.

Clock
-----

The stage reports give the trunk's arrival at the tile pins and add the
tile view's insertion. The flat timing script (``make flat-timing``) times
both levels' final netlists with each level's extraction and the 5% late
derate, over every flop:

================================== =============== =============== ==========
figure at SS                       global route    final stage     flat timing
================================== =============== =============== ==========
tile clock pins                    350 to 356 ps   384 to 423 ps
every ``clk`` flop                 493 to 545 ps   526 to 611 ps   574 to 714 ps
skew over every ``clk`` flop       52 ps           85 ps           140 ps
trunk mismatch (budget 30 ps)                                      41 ps
end regions against tiles (20 ps)                                  -67 ps
================================== =============== =============== ==========

At FF the flat skew is 102.7 ps. The trunk reaches the tile pins in about
400 ps against its 300 ps share. Inside a tile, flat timing puts a register
of ``u_tile1`` 237 ps behind the tile's pin (426.3 to 663.6 ps on the worst
setup path), in line with the tile sign-off's 236 ps of clock latency,
while the tile's Liberty view gives 144 to 188 ps from pin to register.
The end regions' delay lines were set against the view's figure, so they
come out 67 ps early. The routed trunk's pins also spread by 39 ps where the
global route gave 6 ps.

The flat setup miss (-89.7 ps at SS) is an input port path into a tile
register that is clocked 92 ps before the mean arrival of all flops, from
which the port budgets count.

Sign-off
--------

============== ======================================================================
check          result
============== ======================================================================
slack          hold at FF -9.8 ps on 81 endpoints (block-column inputs into the
               tiles' segment pins), -1.5 ps at TT on 4; setup met
ir             VDD 5.53%, VSS 3.43%, VDD_XB 9.21% against 1.8%, with one source
               point at each bump
equiv, rtl     open: tile 0's rewired scan inputs (``tool:`` rows in
               ``signoff/pending``)
levels         open: the tile's run is open on two slew pins
drc, lvs,      pass
routing,
parasitics,
gatesim,
electrical,
mutants,
coverage
============== ======================================================================

The run took 35 minutes at 8 threads, DRC ending last. Its verdict was FAIL
on ``ir`` and ``slack``, whose misses now stand in ``signoff/pending``.

The 0.16 um trunk rule of run S4 is gone, and with it every routing, LVS
and DRC error that it caused; the renamed port buffers cleared the
parasitics and power errors.

Not done
--------

The insertion, skew, flat setup and hold misses need a trunk with less
delay and end-region lines set from flat timing; the IR drop needs a
denser upper grid or bump pads modelled over their area. Neither was
attempted in this run.
