Grade 2 placement trials
========================

Both levels were synthesised and placed at 833 ps (``make GRADE=2
tile-place`` and ``slice-place``, 8 threads, commit 6af6717 with the class
report of 6f36279), with scan flops, clock gates, 5% derates and 28 ps setup
uncertainty, before any grade-2 routing. The tile's repair may take SLVT for
logic in grade 2. The slice was placed on tile views written from the tile's
clock-tree database of the same run, so its tile arcs carry the tile's tree.

Tile (run T10, placement)
-------------------------

Synthesis at 833 ps gave the grade-1 netlist within 1% of area (sizing pass
3,155.5 um2 against 3,135.4), and the outline follows from it at 52%
(80.460 x 80.460 um). Placed timing at SS closed with every class positive:

============================ ======== ==================================================
class                        slack ps worst path
============================ ======== ==================================================
register to register         +94.7    ``chain_out_req_word[1]`` to ``slot_data_q[8]``
column inputs                +8.5     ``s_seg_in[36]`` to a fallback segment register
side inputs                  +9.7     ``w_seg_in[30]`` to a fallback segment register
column outputs               +50.2    ``clamp_open`` to ``n_out_data[45]``
side outputs                 +41.7    ``clamp_open`` to ``e_out_data[76]``
clamp enables                +41.7    as the side outputs
XB clock enable              +598.4   ``xb_clock_on`` to the XB clock gate
slot count                   +13.2    ``chain_in_count[0]`` to ``slot[7]``
scan pins                    no path  the chains are stitched after placement
============================ ======== ==================================================

The readback path that failed by 86.7 ps when the released tile was timed at
833 ps (design review of the grade 2 plan) was rebuffered by placement's
repair, and sits at +94.7 ps. Of 23,183 cells, 186 took SLVT (RVT 15,717,
LVT 7,280). Start utilisation is 52.3% of the core, 52.2% of the fence and
54.3% of the ring.

The scan-exit clamps first appear on a timed path after stitching. After the
clock tree the clamp enable to ``scan_out[1]`` was the worst path at -0.7 ps
(TNS -1.4 ps), and at global route +0.2 ps, with hold at FF +9.9 ps.

.. image:: grade2_tile_place.png
   :width: 400

Slice (placement trial)
-----------------------

============================ ======== ==================================================
interface                    slack ps worst path
============================ ======== ==================================================
west ports to tiles          +102.2   ``w_seg_in[110]`` to tile 1
east ports to tiles          +104.8   ``e_seg_in[192]`` to tile 3
tiles to west ports          +111.8   tile 1 to ``w_out_data[378]``
tiles to east ports          +81.6    tile 5 to ``e_out_data[1036]``
tile to tile, up and down    +228.3   tile 1 ``s_seg_out[56]`` to tile 0
control chain (slot count)   +322.6   tile 0 to tile 1
south end to tile 0          +312.4   south end segment register to tile 0
tile 0 to south end          +115.9   ``s_out_valid`` to the drop counter
north end and tile 7         +190.5   ``n_out_valid`` to the drop counter
column-end ports             +147.9   south segment register to ``s_seg_out[1]``
slot_sync                    +286.5   to the slot counter
asynchronous pins            -6.8     ``test_mode`` to ``pwr_req``
============================ ======== ==================================================

The one failing endpoint is ``pwr_req``, held to one clk period from every
pin, now 833 ps. ``test_mode`` reaches it across the south region through a
chain of wire buffers (about 600 ps) before the OR that holds the request
high in test. The miss is 0.8% of the period, inside the 5% that routing
starts from, and the stage's repair after the trunk takes it up again. The
outline is 93.132 x 697.950 um (65,002 um2, limit 68,000), and its bump map
(2 x 17 bumps) and IR feed points were written from this floorplan into
``views/grade2``. The trunk is built in the clock-tree stage, so its class is
read there.

.. image:: grade2_slice_place.png
   :width: 600
