Grade 2 slice, routed runs
==========================

Run S9 built the grade-2 slice from its floorplan to GDS (``make GRADE=2
slice-final``, 8 threads, scripts of 6f36279 for the slice's stages) on the
views and GDS of tile run T10, and then ran its sign-off (``make GRADE=2
slice-signoff``). T10 itself fails sign-off (``grade2_tile_route_01.rst``),
so S9 measures the slice at 833 ps and does not sign it off.

Timing by stage
---------------

=============================== ========= ========= ============ ==========
stage                           setup SS  TNS       hold FF      own cells
=============================== ========= ========= ============ ==========
placement                       -6.8 ps   -6.8 ps   n/a          17,790
clock tree                      +2.5 ps   0.0       +7.4 ps      21,312
global route                    -6.3 ps   -37.8 ps  +6.2 ps      21,404
routed, extracted               -10.6 ps  -76.5 ps  -11.7 ps     21,404
ECO, round 1                    +15.7 ps  0.0       -0.5 ps      n/a
ECO, round 2 and final          +16.0 ps  0.0       +3.3 ps      21,454
sign-off                        +14.8 ps  0.0       +2.0 ps      21,454
=============================== ========= ========= ============ ==========

The placement miss on ``test_mode`` to ``pwr_req`` (``grade2_place_01.rst``)
was taken up by the clock-tree stage's repair. After routing, the ECO's
first round balanced the trunk by threshold swaps (tile pins 311.3 to 332.0
ps before, 322.0 to 331.9 ps after at SS), set the end regions' delay lines
again (south offset 42.3 ps, four steps to two; north 24.4 ps, three to
two), stepped 6 cells to LVT and added 4 hold buffers. The second round
closed hold.

Sign-off
--------

``SIGNOFF FAIL eland_rt_g2``: 28 checks passed, drc and lvs included, and
two failed:

::

    levels  eland_tile : build/grade2/tile/signoff/report.json says FAIL
    record  run : runs/signoff.csv has no row for eland_rt_g2

The first is the tile of T10; the second waits for a signed-off run. The
slice's own figures:

============================= ==================== ====================
figure                        S9 (grade 2)         S8 (grade 1)
============================= ==================== ====================
outline                       93.132 x 697.950     92.808 x 694.710
die area (um2)                65,001               64,475
setup, hold (ps)              +14.8, +2.0          +14.4, +4.0
IR drop, VDD / VSS / VDD_XB   2.00 / 2.00 / 1.93%  1.71 / 1.68 / 1.59%
power at the workload (mW)    195.1                164.27
SLVT share, whole slice       5.74%                1.87%
============================= ==================== ====================

The IR drop stays within the slice's grade-2 share of 2.02% on every rail,
at 1% from it on VDD and VSS, against the plan's estimate of 1.94%. Power
came out 4.8% above the plan's 186.1 mW. The bump map, the SLVT share and
the channels pass their own checks on S9 (``make GRADE=2 static-check``).

Run S10
-------

Run S10 rebuilt the grade-2 slice from its floorplan (``make GRADE=2
slice-final``, 8 threads, scripts of bb68902) on the views and GDS of tile
run T13, the grade's signed-off tile but for its record row, and ran its
sign-off (``make GRADE=2 slice-signoff``). Synthesis was unchanged and taken
from the cache; every stage from the floorplan on ran again, since the tile
views differ from T10's.

=============================== ========= ========= ============ ==========
stage                           setup SS  TNS       hold FF      own cells
=============================== ========= ========= ============ ==========
placement                       -6.1 ps   -6.1 ps   n/a          17,790
clock tree                      +15.8 ps  0.0       +10.7 ps     20,211
global route                    -23.8 ps  -879.9 ps +6.2 ps      20,303
routed, extracted               -32.2 ps  -2,087.8  -9.7 ps      20,303
ECO, rounds 1 and 2, final      +10.0 ps  0.0       +5.0 ps      20,781
sign-off                        +7.8 ps   0.0       +5.1 ps      20,781
=============================== ========= ========= ============ ==========

The ECO's first round balanced the trunk by threshold swaps (tile pins 307.9
to 331.7 ps before, 324.8 to 331.7 ps after at SS), set the end regions'
delay lines again (south offset 53.9 ps, five steps to two; north 39.3 ps,
four to two) and added 481 hold buffers; the second round found nothing left
to mend. The worst setup path at sign-off is ``n_in_data[29]`` into the
north column-end unit (+7.8 ps), and the worst hold path ``s_seg_in[61]``
into the south one (+5.1 ps at FF).

``SIGNOFF FAIL eland_rt_g2``: 28 checks passed, slack, ir, drc and lvs
included, and two failed:

::

    levels  eland_tile : build/grade2/tile/signoff/report.json says FAIL
    record  run : runs/signoff.csv has no row for eland_rt_g2

Both wait for the record rows of the grade-2 configurations: T13's own
sign-off fails only on its record row.

============================= ==================== ====================
figure                        S10 (grade 2)        S8 (grade 1)
============================= ==================== ====================
outline                       93.132 x 697.950     92.808 x 694.710
die area (um2)                65,001               64,475
setup, hold (ps)              +7.8, +5.1           +14.4, +4.0
IR drop, VDD / VSS / VDD_XB   1.99 / 2.01 / 1.97%  1.71 / 1.68 / 1.59%
power at the workload (mW)    196.2                164.27
SLVT share, whole slice       5.48%                1.87%
============================= ==================== ====================

The VSS drop, 2.007% at a clock leaf buffer of the south region, is 0.6%
under the slice's share of 2.02%. With the tile's worst points added, the
rails reach 2.35% (VDD), 2.19% (VDD_XB) and 2.38% (VSS) at the peak load,
2.93%, 2.74% and 2.97% at 1.25 times the load, against 3%.

``make GRADE=2 static-check`` on S10 and T13 passed: bump map, SLVT share
(5.48% of the whole slice), channels, and flat timing in every mode at SS
and FF (setup +10.1 ps at SS, hold +5.2 ps at FF, insertion 561.8 ps, skew
57.0 ps at SS and 52.3 ps at FF, trunk mismatch 6.9 ps at SS and 16.8 ps at
FF). Each mode's and corner's port slack at the slice pins is in
``runs/excerpts/flat_timing_S10.txt``.

.. image:: grade2_slice_final.png
   :width: 600
