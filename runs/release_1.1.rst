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
working tree on the same databases; their outcome is given under Figures.
``make signoff`` was not repeated from a clean clone after the fixes.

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
