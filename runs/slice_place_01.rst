Slice placement with a pre-tree tile view
=========================================

The slice was placed (``make slice-place``, 4 threads) at commit 6ae0399 with
the eight tiles as blocks, timed by a tile Liberty view written from the
placed tile before its clock tree. The figures are estimates for that reason.

::

    wns_global_place_ps -1371.4
    wns_repair_design_ps -51.0
    wns_ps -1.2
    tns_ps -2.7
    setup_violations 3

The three failing paths run from ``u_tile0/s_out_valid`` into the south
column-end FIFO entries: the tile's 414 ps clock-to-output followed by seven
buffers on the FIFO write enable, which fanned out to the 65 data enables of
every entry. With global-route parasitics the same paths read -26.4 ps.

The FIFO was changed so that the free entry at the write pointer takes the
link's data in every cycle while the FIFO is not full, and the valid bit only
moves the pointer. Behaviour at the ports is unchanged, and the incoming valid
bit no longer fans out to the data enables. The rerun is pending.
