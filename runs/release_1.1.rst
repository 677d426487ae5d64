Release 1.1
===========

Release 1.1 of Eland-RT adds spare cells to both levels and a scripted
metal-only change flow. Its layouts are run T9 (the tile, scripts of
33787ed) and run S8 (the slice, scripts of 2d99a7f, on T9's views and GDS).

How it was run
--------------

On 2026-12-22, in a clean clone of 2d99a7f with ``build`` linked to the
project's build cache, so that every stage whose inputs' content was
unchanged was taken from the cache:

.. code-block:: text

   make signoff RUN=S8 SIGNOFF_FLAGS=--record            16:59 to 18:25 UTC
   signoff run signoff/eland_tile.toml --release -j 3    17:38 to about 17:55 UTC
   signoff run signoff/eland_rt.toml --release -j 5      17:38 to 18:14 UTC

The two ``--release`` runs started once both sign-off steps of ``make
signoff`` had passed and written ``runs/signoff.csv``, and ran beside its
own-check steps.

Verdicts
--------

================================== ===========================================================
step                               verdict
================================== ===========================================================
``make signoff``, tile step        SIGNOFF PASS eland_tile: 27 passed, record written
``make signoff``, slice step       SIGNOFF PASS eland_rt: 29 passed, record written
``checks-sim``                     passed: four-state on RTL and netlists, scan trace and shift
                                   at both levels, the slice's flush through its six chains
                                   (1,310 s in Icarus), power-down at both levels
``static-check``                   failed: bump, SLVT and channel checks passed; flat timing
                                   stopped in its tile view step (see below)
``handoff``                        failed at the UPF check (see below)
``--release``, ``eland_tile``      SIGNOFF PASS eland_tile: 28 passed
``--release``, ``eland_rt``        SIGNOFF PASS eland_rt: 30 passed
================================== ===========================================================

Both own-check failures came from the spare cells:

* Flat timing's annotation check looked up the net of each unannotated
  driver, and the open outputs of the spares have none, so the timer
  returned ``NULL`` and the script stopped (``invalid command name
  "NULL"``). A pin on no net now counts as a driver without load.
* The UPF check counted the 189 spare cells in the fence, which belong to no
  PD_XB unit, as cells that break the domain split (``FAIL: 90 cells``, the
  logic ones of them). A spare on VDD_XB in the fence is now counted apart.

Both fixes are in the scripts of the own checks only, after 2d99a7f, and
``make static-check`` and ``make handoff RUN=S8`` were run again in the
working tree on the same databases, and then the whole release run was
repeated from a clean clone of 0c17254 (below).

Second run, from a clean clone of 0c17254
------------------------------------------

With both own-check fixes committed, the whole release run was repeated on
2026-12-22 in a clean clone of 0c17254, ``build`` again linked to the cache:

.. code-block:: text

   make signoff RUN=S8 SIGNOFF_FLAGS=--record            19:31 to about 21:05 UTC
   signoff run signoff/eland_tile.toml --release -j 3    21:06 to about 21:25 UTC
   signoff run signoff/eland_rt.toml --release -j 5      21:25 to about 22:05 UTC

Every step of ``make signoff`` passed: both sign-off steps (27 and 29
checks), ``checks-sim`` (the slice flush in 1,234 s, power-down at both
levels), ``static-check`` (bump map, SLVT, channels, flat timing in all
three modes at SS and FF) and ``handoff`` (UPF at both levels, 25 files,
manifest in ``runs/handoff_S8_manifest.txt``, tree clean). The record it
wrote, ``runs/signoff.csv``, equals the committed one. ``--release`` gave
SIGNOFF PASS for ``eland_tile`` (28 checks) and ``eland_rt`` (30 checks).
The lines are in ``runs/excerpts/release_1.1_signoff_0c17254.txt``.

Flat timing of that run:

=========== ====== ============ =========== ============== ===========
mode        corner setup ps     hold ps     insertion ps   skew ps
=========== ====== ============ =========== ============== ===========
func        SS     +14.2        +38.2       554.3          53.7
func        FF     +196.5       +8.2        418.6          51.2
func_xboff  SS     +52.1        +38.2       554.3          34.2
func_xboff  FF     +427.2       +8.2        418.6          45.7
shift       SS     +583.8       +38.2       554.3          53.7
shift       FF     +762.6       +8.2        418.6          51.2
=========== ====== ============ =========== ============== ===========

Insertion is judged in ``func`` at SS and skew in ``func`` at both corners;
the other figures are reported and not judged (``func_xboff`` times only the
ring's 14,832 flops with the crossbars dark).

The trunk mismatch is 7.8 ps at SS and 16.5 ps at FF, and the end regions
lie 3.9 ps (SS) and 13.7 ps (FF) before the tile mean.

Figures
-------

=============================== ============== ==============
figure                          eland_tile     eland_rt
=============================== ============== ==============
die area                        6,404.5 um2    64,475 um2
cell area (own cells)           3,420.8 um2    2,396.8 um2
setup slack at SS               +6.1 ps        +14.4 ps
hold slack at FF                +8.7 ps        +4.0 ps
power at the workload           18.31 mW       164.27 mW
static IR drop, worst rail      0.57% (VDD)    1.71% (VDD)
DRC windows, judged markers     36 of 72, 0    140 of 700, 0
=============================== ============== ==============

Power-down on the final netlists: tile 2,828 cycles, 7,066 always-on inputs
checked, 2,203 words after power-up; slice 6,276 cycles, 64,716 inputs, 817
words. Scan chains of the slice: 8,544, 8,544, 6,851, 6,842, 83 and 1,035
flops, flushed in full; 176 spare flops (21 in each tile, 8 in the slice)
are off the chains by design.

The lines of the runs are in ``runs/excerpts/release_1.1_signoff.txt`` and
``runs/excerpts/release_1.1_release.txt``.
