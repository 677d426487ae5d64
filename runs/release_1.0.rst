Release 1.0
===========

Release 1.0 of Eland-RT is commit bed6767. Its layouts are run T8 (the tile,
scripts of d71b23f) and run S7 (the slice, scripts of 9de30c5, on T8's
views and GDS); bed6767 changes nothing that the layouts read, only the open
items, which it empties.

How it was run
--------------

On 2026-12-22, in a clean clone of bed6767 (``git clone``, with ``build``
linked to the project's build cache, so that every stage whose inputs'
content was unchanged was taken from the cache and not rebuilt):

.. code-block:: text

   make signoff RUN=S7 SIGNOFF_FLAGS=--record        02:49 to 04:27 UTC
   signoff run signoff/eland_tile.toml --release -j 4  03:26 to 03:40 UTC
   signoff run signoff/eland_rt.toml --release -j 8    03:26 to 03:52 UTC

``signoff`` refuses ``--release`` together with ``--record`` (``CI and
releases compare figures with the record; write it in a run of your own``),
so ``make signoff`` wrote ``runs/signoff.csv`` and the two ``--release``
runs compared their figures with it (``record``: 18 of 18 items each). The
``--release`` runs started once the two sign-off steps of ``make signoff``
had passed, and ran beside its later steps (the own simulation checks),
which read the same databases and write only their own folders under
``build/``.

Verdicts
--------

========================================== =========================================================
run                                        verdict
========================================== =========================================================
``make signoff``, tile step                SIGNOFF PASS eland_tile: 27 passed
``make signoff``, slice step               SIGNOFF PASS eland_rt: 29 passed
``make signoff``, own checks and hand-off  every step passed: checks-sim, static-check, handoff
``--release``, ``eland_tile``              SIGNOFF PASS eland_tile: 28 passed
``--release``, ``eland_rt``                SIGNOFF PASS eland_rt: 30 passed
========================================== =========================================================

Checks not applicable in every run: frozen (nothing is frozen), antenna (the
kit has no antenna rules), rebuilt (no committed view is listed), faults (no
project fault is listed), and at the tile macros and levels (it holds no
block). The two sign-off steps of ``make signoff`` count ``record`` as not
applicable, because they wrote it.

The sign-off steps' lines are in ``runs/excerpts/release_1.0_signoff.txt``,
the own checks' in ``runs/excerpts/release_1.0_checks.txt``, and the two
``--release`` runs' in ``runs/excerpts/release_1.0_release.txt``.

``make signoff`` ran ``tile-signoff``, ``slice-signoff``, ``checks-sim``
(four-state on RTL and netlists, scan trace and shift at both levels, the
slice's full flush through its six chains, power-down at both levels),
``static-check`` (bump map, SLVT share, channels and tile utilisation, flat
timing in every mode at SS and FF with the tile-view check) and ``handoff``
(the UPF check, then every view of T8 and S7 with a manifest,
``runs/handoff_S7_manifest.txt``). The manifest names the tree as dirty in
one path: ``runs/signoff.csv``, which the sign-off steps had just written.

Figures
-------

Sign-off's main figures, as recorded in ``runs/signoff.csv``:

=============================== ============== ==============
figure                          eland_tile     eland_rt
=============================== ============== ==============
die area                        6,369.9 um2    64,199 um2
cell area (own cells)           3,380.1 um2    2,288.3 um2
setup slack at SS               +0.6 ps        +13.3 ps
hold slack at FF                +7.7 ps        +5.3 ps
power at the workload           18.25 mW       163.55 mW
static IR drop, worst rail      0.49% (VSS)    1.67% (VDD)
=============================== ============== ==============

Own checks of the same run: flat timing setup +5.2 ps at SS and hold +7.9 ps
at FF, insertion 570.6 ps at SS, skew 67.7 ps at SS and 56.5 ps at FF; SLVT
1.95%; scan flush of 8,544, 8,544, 6,851, 6,842, 83 and 1,035 flops; power-down
tile 2,828 cycles, 7,030 always-on inputs, 2,203 words, slice 6,276 cycles,
64,396 inputs, 817 words; bump map 34 bumps and 471 feed points; tile start
utilisation core 51.4%, fence 51.9%, ring 52.8%. The README's table of
targets names the run of each.

What the release does not cover
-------------------------------

* DRC at the slice runs on 140 of the die's 700 windows that sign-off
  draws, and 403,755 markers in 18 rules that stock blocks break too are not
  judged. ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device.
* The slice's flat clock meets its limits (570.6 ps insertion against 595 ps,
  skew 67.7 ps at SS against 100 ps), but the trunk mismatch, 34.7 ps at SS,
  is over its 30 ps share of the skew budget.
* IR drop keeps 0.13 to 0.15 points of margin on each rail of the slice.
