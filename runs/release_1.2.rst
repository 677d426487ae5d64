Release 1.2
===========

Release 1.2 of Eland-RT has two grades of one design. Grade 1 is the
released 1.06 GHz slice of release 1.1, unchanged: tile run T9 and slice run
S8. Grade 2 closes the same RTL at 1.20 GHz (833 ps) at SS: tile run T13
(the ECO database of T12 with the threshold trim stage) and slice run S10 on
T13's views and GDS. The grade is chosen on make's command line
(``make GRADE=2``); grade 2 has its own constraints, sign-off configurations
with their own limits files, settings and build folder.

How it was run
--------------

Each grade ran ``make signoff`` in a clean clone of the repository, with
``build`` linked to the project's build cache, so that every stage whose
inputs' content was unchanged was taken from the cache, and with the record
written (``SIGNOFF_FLAGS=--record``). ``signoff run --release`` then ran for
the four configurations in a clean clone of the commit that holds the four
records.

.. code-block:: text

   grade 1, clone of 171c5b7:
   make signoff RUN=S8 SIGNOFF_FLAGS=--record NUM_CORES=6 SLICE_THREADS=6    06:30 to 08:13 UTC
   grade 2, clone of 78ecd05:
   make signoff GRADE=2 RUN=S10 SIGNOFF_FLAGS=--record                        08:17 to 09:44 UTC
   release, clone of b9e2d87:
   signoff run signoff/eland_tile.toml --release -j 3                         08:52 to 09:05 UTC
   signoff run signoff/eland_rt.toml --release -j 4                           08:52 to 09:34 UTC
   signoff run signoff/eland_tile_g2.toml -D tile=build/grade2/tile --release -j 3   08:52 to 09:05 UTC
   signoff run signoff/eland_rt_g2.toml --release -j 3                        08:52 to 09:49 UTC

All on 2026-12-23. The ``--release`` runs started once grade 2's sign-off
steps had passed and its records were committed (b9e2d87), and ran beside
grade 2's own-check steps. The thread counts of the grade-1 run set only the sign-off runs' jobs,
since no flow stage ran again. Grade 1's record equals the committed one
of release 1.1, and its hand-off files have the SHA-256 of release 1.1's
(``runs/handoff_S8_manifest.txt``, which now names 171c5b7).

Verdicts
--------

================================== ===========================================================
step                               verdict
================================== ===========================================================
grade 1 ``make signoff``, tile     SIGNOFF PASS eland_tile: 27 passed, record written
grade 1 ``make signoff``, slice    SIGNOFF PASS eland_rt: 29 passed, record written
grade 1 ``checks-sim``             passed: four-state on RTL and netlists, scan trace and
                                   flush at both levels, power-down at both levels (tile
                                   2,828 cycles, 7,066 always-on inputs; slice 6,276 cycles,
                                   64,716 inputs)
grade 1 ``static-check``           passed: bump map, SLVT (1.87%), channels, flat timing in
                                   every mode at SS and FF
grade 1 ``handoff``                passed: UPF at both levels, 25 files, tree clean
grade 2 ``make signoff``, tile     SIGNOFF PASS eland_tile_g2: 27 passed, record written
grade 2 ``make signoff``, slice    SIGNOFF PASS eland_rt_g2: 29 passed, record written
grade 2 ``checks-sim``             passed: four-state on RTL and netlists, scan trace and
                                   flush at both levels, power-down at both levels (tile
                                   2,828 cycles, 7,078 always-on inputs, 2,203 words; slice
                                   6,276 cycles, 64,812 inputs, 817 words)
grade 2 ``static-check``           passed: bump map, SLVT (5.48%), channels, flat timing in
                                   every mode at SS and FF
grade 2 ``handoff``                passed: UPF at both levels, 25 files; the manifest
                                   (``runs/handoff_S10_manifest.txt``) marks the tree dirty
                                   for ``runs/signoff.csv`` alone, which the run had just
                                   written
``--release``, ``eland_tile``      SIGNOFF PASS: 28 passed
``--release``, ``eland_rt``        SIGNOFF PASS: 30 passed
``--release``, ``eland_tile_g2``   SIGNOFF PASS: 28 passed
``--release``, ``eland_rt_g2``     SIGNOFF PASS: 30 passed
================================== ===========================================================

The lines are in ``runs/excerpts/release_1.2_grade1_signoff.txt``,
``release_1.2_grade2_signoff.txt`` and ``release_1.2_release.txt``. Each
``--release`` run passed its record item (18 of 18 figures) and, at the
slice, the levels item on the tile's report. Grade 2's configurations
include no locked limits file, since their limits are grade 2's own;
sign-off says so in a note of its lock item.

Grade 2: worst paths by class
-----------------------------

Setup at SS and hold at FF on the final databases with the flow's
extraction, one corner a session (``make GRADE=2 path-classes``; every
report in ``runs/excerpts/path_classes_T13_S10.txt``). The worst figures
equal sign-off's.

Tile (T13), slack in ps:

============================ ========== ================ ========== ============================================================
class                        ``func``   ``func_xboff``   hold, FF   worst setup path in ``func``
============================ ========== ================ ========== ============================================================
register to register         +45.5      +77.7            +8.6       ``chain_out_req_word[1]`` to ``slot_data_q[17]`` (readback)
column inputs                +8.9       +7.2             +10.8      ``n_seg_in[51]`` to fallback segment 67
side inputs                  +9.4       +7.7             +9.3       ``w_seg_in[45]`` to fallback segment 29
column outputs               +39.1      +40.8            +47.5      fallback segment 192 to ``s_seg_out[0]``
side outputs                 +74.5      +77.2            +49.2      ``clamp_open`` to ``w_out_data[79]``
scan pins in                 +116.9     +147.4           +12.8      ``scan_in[1]`` to a crossbar input register
scan pins out                +50.4      +52.1            +59.3      fallback segment 152 to ``scan_out[2]``
clamp enables                +51.5      no path          +18.5      ``clamp_open`` to ``scan_out[0]``
XB clock enable              +387.2     no path          +38.6      ``xb_clock_on`` to the XB clock gate
slot count                   +14.2      +12.5            +12.5      ``chain_in_count[0]`` to ``slot[14]``
============================ ========== ================ ========== ============================================================

In ``func_xboff`` case analysis holds the clamp enable and the XB clock
enable, so those classes have no path. The fallback segment inputs, which
the trim stage took up (T12: -0.5 ps), stay the tightest class.

Slice (S10, timed with T13's views), slack in ps:

============================ ========== ========== ===============================================================
interface                    setup, SS  hold, FF   worst setup path
============================ ========== ========== ===============================================================
west ports to tiles          +20.0      +7.0       ``w_seg_in[445]`` to tile 6
east ports to tiles          +25.8      +6.8       ``e_seg_in[76]`` to tile 1
tiles to west ports          +58.0      +73.4      tile 3 to ``w_seg_out[236]``
tiles to east ports          +104.5     +68.7      tile 3 to ``e_out_data[659]``
tile to tile above           +113.3     +99.3      tile 3 to tile 4, segment 36
tile to tile below           +122.5     +93.7      tile 4 to tile 3, segment 0
control chain                +235.0     +60.2      tile 3 to tile 4, request word
response chain               +368.5     +51.9      tile 4 to tile 3, response data
south end to tile 0          +251.6     +61.1      south column-end segment register to tile 0
tile 0 to south end          +149.9     +37.0      tile 0 ``s_out_valid`` to a drop counter
north end to tile 7          +252.1     +72.0      north column-end segment register to tile 7
tile 7 to north end          +177.6     +42.0      tile 7 ``n_out_valid`` to a drop counter
column-end ports in          +7.8       +5.1       ``n_in_data[29]`` into the north column-end unit
column-end ports out         +150.6     +50.8      south column-end segment register to ``s_seg_out[1]``
scan pins in                 +83.8      +8.8       ``scan_in[3]`` to tile 0
scan pins out                +85.8      +59.2      tile 7 to ``scan_out[1]``
APB in                       +4,479.3   +5.2       ``psel`` into the clock crossing
APB out                      +4,664.4   +73.3      ``prdata[5]``
``slot_sync``                +116.8     +10.0      ``slot_sync`` into the slot counter
slice registers              +526.2     +11.4      clock crossing to the configuration master
============================ ========== ========== ===============================================================

The slice's ``func_xboff`` figures equal its ``func`` ones, since the tile
views are written in ``func``. The trunk is judged in flat timing: its
mismatch is 6.9 ps at SS and 16.8 ps at FF against 30 ps.

Grade 2: flat timing
--------------------

``make GRADE=2 static-check`` of the release run, both final netlists with
their SPEF:

=========== ====== ============ =========== ============== ===========
mode        corner setup ps     hold ps     insertion ps   skew ps
=========== ====== ============ =========== ============== ===========
func        SS     +10.1        +35.0       561.8          57.0
func        FF     +189.1       +5.2        424.3          52.3
func_xboff  SS     +10.1        +35.0       561.8          37.2
func_xboff  FF     +189.1       +5.2        424.3          41.7
shift       SS     +526.2       +35.0       561.8          57.0
shift       FF     +690.9       +5.2        424.3          52.3
=========== ====== ============ =========== ============== ===========

Insertion is judged in ``func`` at SS and skew in ``func`` at both corners;
the other figures are reported and not judged (``func_xboff`` times only the
ring's 14,832 flops with the crossbars dark). The trunk mismatch is 6.9 ps
at SS and 16.8 ps at FF against 30 ps, and the end regions lie within
12.6 ps of the tile mean against 20 ps. Port slack at the slice pins by
mode and corner is in the integration notes' section Grade 2 and in
``runs/excerpts/flat_timing_S10.txt``.

Figures
-------

=============================== =============== =============== =============== ===============
figure                          tile, grade 1   slice, grade 1  tile, grade 2   slice, grade 2
=============================== =============== =============== =============== ===============
run                             T9              S8              T13             S10
period                          943 ps          943 ps          833 ps          833 ps
die area                        6,404.5 um2     64,475 um2      6,473.8 um2     65,001 um2
cell area (own cells)           3,420.8 um2     2,396.8 um2     3,463.9 um2     2,325.5 um2
setup slack at SS               +6.1 ps         +14.4 ps        +7.2 ps         +7.8 ps
hold slack at FF                +8.7 ps         +4.0 ps         +8.6 ps         +5.1 ps
power at the workload           18.31 mW        164.27 mW       22.07 mW        196.24 mW
static IR drop, worst rail      0.57% (VDD)     1.71% (VDD)     0.37% (VSS)     2.01% (VSS)
IR limit a rail                 0.6%            1.8%            0.38%           2.02%
SLVT share, whole slice                         1.87%                           5.48%
=============================== =============== =============== =============== ===============

With both levels' worst points added, grade 2 reaches 2.93% (VDD), 2.74%
(VDD_XB) and 2.97% (VSS) at 1.25 times the load, against 3%.

Pictures
--------

.. image:: grade2_tile_final.png
   :width: 400

The routed grade-2 tile (T13).

.. image:: grade2_slice_final.png
   :width: 600

The routed grade-2 slice (S10), south end at the left. Close-ups:
``grade2_slice_column.png`` (the ``clk`` trunk over the column),
``grade2_slice_south.png`` (south region and tile 0) and
``grade2_slice_pitch.png`` (tiles 3 and 4 and the channel between them).

Open items
----------

Nothing is open in ``signoff/pending`` for either grade. Grade 2's thin
margins are listed in the README: the slice's VSS drop (2.007% against
2.02%, 2.97% of 3% with the tile's worst point at 1.25 times the load) and
hold at FF (+5.1 ps at the slice).
