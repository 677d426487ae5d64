DRC review: more draws of the sampled windows
=============================================

Sign-off runs the kit's deck on a sample of 10 um windows: 36 of the
tile's 72 and 140 of the slice's. As a review, ``signoff run --only drc``
ran with other seeds on the layouts of release 1.1 (runs T9 and S8), each
into a folder of its own, and ``scripts/drc_windows.py`` counted the windows
that the draws cover together.

.. code-block:: text

   signoff run signoff/eland_tile.toml --only drc --seed N -j 4 --out build/review/drc_tile_seedN
   $PYTHON_EXE scripts/drc_windows.py --total 72 build/tile/signoff/drc build/review/drc_tile_seed{2..6}/drc
   signoff run signoff/eland_rt.toml --only drc --seed N -j 4 --out build/review/drc_slice_seedN
   $PYTHON_EXE scripts/drc_windows.py --total 700 build/slice/signoff/drc build/review/drc_slice_seed{2..7}/drc

Tile
----

=========== ======== ============== ===================== =====================
draw        windows  judged markers stock-rule markers    windows covered so far
=========== ======== ============== ===================== =====================
sign-off    36       0              13,634                36
seed 2      36       0              13,590                50
seed 3      36       0              12,904                59
seed 4      36       0              13,703                64
seed 5      36       0              13,214                70
seed 6      36       0              13,144                71
=========== ======== ============== ===================== =====================

Six draws cover 71 of the tile's 72 windows, and none finds a marker in a
rule that stock blocks keep. One window was drawn by none of them.

Slice
-----

The slice's sign-off draw is that of the release run of 0c17254; seeds 2 to
7 ran on the same layout (run S8), each for about 25 minutes on 4 threads.

=========== ======== ============== ===================== =====================
draw        windows  judged markers stock-rule markers    windows covered so far
=========== ======== ============== ===================== =====================
sign-off    140      0              394,712               140
seed 2      140      0              390,360               209
seed 3      140      0              395,279               256
seed 4      140      0              393,660               297
seed 5      140      0              393,436               333
seed 6      140      0              390,197               356
seed 7      140      0              386,767               379
=========== ======== ============== ===================== =====================

Seven draws cover 379 of the slice's 700 windows (54%), and none finds a
marker in a rule that stock blocks keep, so there was no marker to fix.
Draws overlap more than independent samples would (the first two share 71
windows), so coverage grows by fewer windows with each seed, and the other
windows of the slice have had no DRC run.
