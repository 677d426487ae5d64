Tile placement, first RTL
=========================

The first placement of the tile (``make tile-place``, 8 threads) on the first
RTL closed at SS with scan flops, derates and 28 ps uncertainty to

::

    setup_wns_ps -41.5
    Startpoint: tile_id[0] (input port clocked by clk)
    Endpoint: u_slot_table/_4224_ (rising clock gating-check end-point clocked by clk)

Every failing path started at ``tile_id``, which carried the 480 ps budget of
a chain input into the request decode and from there into the clock-gate
enables of the slot tables. ``tile_id`` is tied to a constant at the slice, so
it was registered in the chain node (``tile_id_q``), which takes the port off
every decode and off the slot adder.

=================== ========== ==========
figure              first RTL  commit ac3a4bd
=================== ========== ==========
setup WNS (ps)      -41.5      +7.4
setup TNS (ps)      -325.3     0.0
hold WNS (ps)       -5.5       +19.5
cells               24,658     22,611
core utilisation    51.5%      49.5%
fence utilisation   50.1%      48.9%
ring utilisation    54.9%      51.6%
=================== ========== ==========

The worst paths now are the incoming fallback segments (``n_seg_in[34]`` to a
segment register, +7.4 ps), which cross the tile into four levels of the
16:1 mux, and the clamp control (+17.9 ps), one register driving all 554
clamps. Hold is judged here with ideal clocks only.
