Tile clock tree: stock builder against a built top
===================================================

The tile's clock tree was first built by ``clock_tree_synthesis`` on the
whole ``clk`` net of the placed, stitched tile (``3_3_scan_stitch.odb``),
with RVT buffers and then LVT buffers, the XB clock gate in the fence. Its
latencies at SS, with placement parasitics and the clock wires on M5, were far
outside the budget of the specification (250 ps insertion, 50 ps skew inside
the tile):

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 33 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 573 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 27 delay buffers
    437.66  648.14 latency
            210.48 skew

Three causes were found in the paths. The builder treats clock gates as
macro sinks with a tree of their own and balances that tree against the
registers' tree only by strings of delay buffers at the root (13 of them,
270 ps, on the path to the ungated ring registers). The 32 clock gates of the
fallback readback words each drive 32 registers spread round the whole ring
(bounding boxes of about 70 by 70 um), so each gated tree spans the tile and
its branch points fall in the fence, where the legaliser then moved them by
up to 27 um. The XB gate is an ICGx1, and it drove a long wire to the fence
tree's first buffer (108 ps, 193 ps slew).

The tree is now built in ``flow/scripts/tile_cts.tcl`` as follows. The
fallback and slot-table gates are cloned, one clone for each eighth of the
ring or quadrant of its registers, and sized to ICGx5, so each clone drives
its few registers directly like a leaf buffer. A root buffer at the pin drives
the XB gate and two ring trunks at the bottom corners. The XB gate drives two
buffers beside it, the roots of the fence's registers and gates. Each trunk
drives, for each eighth of the ring on its side, one root for registers and
one for gates amid their sinks. The builder builds the 18 branches below
these roots, which are held firm so that it does not move them to the middle
of their sinks. Each branch is then delayed by BUFx2 steps to the mean of
the latest branch, at SS.

============================ ============= ============= ============
figure (SS, placement RC)    stock, RVT    stock, LVT    built, LVT
============================ ============= ============= ============
latency min / max (ps)       438 / 648     325 / 420     219 / 253
spread of the mid latencies  210           95            34
clock buffers                588           590           255
delay buffers                27            40            51
============================ ============= ============= ============

The figures of the built tree are those of ``build/tile/reports/4_cts_clock_tree.txt``
(mid of early and late, no derate), taken before timing repair. The gated
ring registers carry most of the remaining spread (219 to 253 ps). The FF
corner reads 129 to 155 ps.

Two tool faults shaped the script. A second ``clock_tree_synthesis`` in one
session failed with ``CTS-0065`` or crashed in ``placeDummyCell``, so all
branches are built by one call with ``-dont_use_dummy_load``. The builder
moves the driver of every net that it builds to the middle of its sinks
unless that driver is firm.
