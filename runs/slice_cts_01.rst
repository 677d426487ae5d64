Slice clock trunk and end-region branches
==========================================

The slice clock is built in ``flow/scripts/slice_cts.tcl`` (``make
slice-cts``, 4 threads) on the placed and stitched slice. Eight BUFx16f
(LVT) buffers form the trunk: one at the column's foot in the south region,
one in channel 1, the first split in channel 3, the second in channels 1 and
5, and the third in channels 0, 2, 4 and 6, each of which drives the clock
pins of the tile above and below it. Every tile pin is reached through the
same five buffers. The trunk nets route on double width and spacing. The
south and north regions each hang off the last split next to them through an
entry buffer, a delay line of BUFx2 (LVT) steps and a root buffer, below
which ``clock_tree_synthesis -clk_nets`` builds the region's tree, and the
pclk tree in the same call. The delay lines are set so that the mean of each
region's registers meets the mean tile pin arrival plus the middle of the
tile's pin-to-register insertion from its Liberty view (``min`` and
``max_clock_tree_path``).

First build: delay lines from the column's foot
-----------------------------------------------

In the first build both regions branched off early, the south one at the
column's foot and the north one at the first split, and the south line held
15 to 19 steps. Balanced at SS, the south registers came out a tenth of the
tile insertion early at FF:

.. code-block:: text

   corner  group                       count   min ps   max ps  mean ps   spread
   slow    tile registers (view)           -    468.3    530.5    499.4     62.3
   slow    clk south registers          1037    488.8    500.2    497.7     11.4
   fast    tile registers (view)           -    290.3    335.8    313.1     45.6
   fast    clk south registers          1037    274.3    281.1    279.2      6.8

A line of small buffers is all cell delay and scales with the corner, while
the trunk and the tile's tree carry much wire delay, which does not. The
north branch, which ran through two 172 um trunk wires before its short line,
tracked within 2 ps. Both regions now branch off the last split next to them,
past the end tile's pin, so their branch has the wire and the buffers of a
tile's branch and needs only one or two steps. The same tile view then gives:

======================================= ============== ==============
figure                                  foot branch    last split
======================================= ============== ==============
south registers against tiles, SS (ps)  -1.7           +4.3
south registers against tiles, FF (ps)  -33.9          +4.2
north registers against tiles, FF (ps)  +1.2           +1.5
delay steps south / north               15 / 6         4 / 4
tile pin spread, SS (ps)                12.9           16.8
======================================= ============== ==============

The split of tiles 0 and 1 and that of tiles 6 and 7 carry the regions'
entry buffers as a third load, which widened the tile pins' spread by 4 ps.

Hold after the tree
-------------------

The first repair after the tree found 3,728 endpoints with hold violations,
nearly all block-column and column-end inputs:

.. code-block:: text

   [INFO RSZ-0046] Found 3728 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -76.860 | -55806.332 | u_col_end_north.tile_in_data[26]$_DFF_P_/D
    final |       0 |    5592 |            0 |    +0.7% | -53.486 | -10034.462 | u_col_end_north.tile_in_data[26]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

An input's budget counts from the early arrival at the mean end register and
its capture from the late arrival at a register as deep in the tree, with no
reconvergence credit between them, so every input needs about a tenth of the
insertion (about 50 ps at 450 ps) as hold delay. BUFx2 gives 10 to 15 ps at
FF. The kit's hold buffers (HB1xp67 to HB4xp67), which the platform's
don't-use list keeps from the placer, are now freed for hold repair alone.

Final tile views
----------------

The tile views were first written from the tile's 4_cts database with
estimated wires, then from its routed 6_final with extracted ones. The
tile's insertion in the view fell from 197 to 243 ps to 144 to 188 ps at SS,
so the regions' target moved from 499 to 444 ps and each line lost three
steps. With the final views (``build/slice/reports/4_cts_clock_tree.txt``,
mid of early and late):

.. code-block:: text

   corner  group                       count   min ps   max ps  mean ps   spread
   slow    tile clock pins                 8    271.1    287.7    278.3     16.6
   slow    tile registers (view)           -    415.1    475.7    445.4     60.6
   slow    clk south registers          1037    438.9    449.8    446.8     10.9
   slow    clk north registers           917    446.9    455.3    449.6      8.4
   slow    every clk register              -    415.1    475.7        -     60.6
   fast    tile registers (view)           -    259.0    295.5    277.3     36.5
   fast    clk south registers          1037    279.4    286.0    283.7      6.6
   fast    clk north registers           917    280.9    287.2    283.0      6.3
   fast    every clk register              -    259.0    295.5        -     36.5

======================================= ========== ==========
figure (placement RC)                   budget     result
======================================= ========== ==========
insertion, entry to tile pins, SS       300 ps     288 ps
insertion, entry to any register, SS    595 ps     476 ps
trunk mismatch at the tile pins, SS     30 ps      17 ps
end regions against tile mean, SS / FF  20 ps      +5 / +6 ps
skew over every clk register, SS / FF   100 ps     61 / 37 ps
setup WNS SS / hold WNS FF after repair            +88.6 / +10.9 ps
hold buffers                                       1,236
======================================= ========== ==========

Not done: the last split's two branches differ by one tile pitch of M7, and
the shorter one does not yet take that difference as extra wire; the 17 ps
of mismatch is that difference. The tile register figures rest on the
view's earliest and latest register, not on flat timing.
