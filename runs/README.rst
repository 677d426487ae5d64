Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS
(hold at the fast corner where the stage has a clock tree), with scan flops,
5% derates and 28 ps setup uncertainty. Records: one .rst for each run named
in the last column.

======== ======= ===== ============= ====== ====== ====== ======== ===== ======== ===========================
run      commit  level stage         WNS ps TNS ps hold   GR ovfl. DRC   area um2 record
======== ======= ===== ============= ====== ====== ====== ======== ===== ======== ===========================
T1       (a)     tile  placement     -41.5  -325.3 -5.5   n/a      n/a   n/a      tile_place_01.rst
T2       ac3a4bd tile  placement     +7.4   0.0    +19.5  n/a      n/a   3,152    tile_place_01.rst
S1       6ae0399 slice placement     -1.2   -2.7   +6.6   n/a      n/a   1,790    slice_place_01.rst
======== ======= ===== ============= ====== ====== ====== ======== ===== ======== ===========================

The SEGMENTS choice is recorded in segments.rst. Area is the placed standard
cell area of the level's own cells (tile: report_design_area, taps included).
(a) T1 ran on the first RTL, before the tile_id register that landed with
7c5f04a; that RTL was not committed.
