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

Tile
----

=========== ======== ============== ===================== =====================
draw        windows  judged markers markers in stock rules windows covered so far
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
