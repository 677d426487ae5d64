Slice detailed route and the trunk over the tiles
=================================================

Run S4 took the slice of run S3 through detailed routing and the final stage
(``make slice-final``, 8 threads) with the trunk over the tiles: buffers in
the horizontal channels at the x of the tile clock pins, a leaf buffer below
each tile pin (added after S3), and a 0.16 um rule on M6 and M7 for the
trunk nets, given just before detailed routing. A double-width rule had
stalled the detailed router at 98 violations after ten iterations, because
M6 and M7 allow only 0.032, 0.16, 0.288 um and wider. With 0.16 um it
converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3784.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed 1399.09 s, peak memory 11427160 kB

The clock on extracted wires
----------------------------

On the final stage's extraction the clock was far from its targets
(``build/slice/reports/6_final_clock_tree.txt``):

.. code-block:: text

   corner  group                       count   min ps   max ps  mean ps   spread
   slow    tile clock pins                 8    461.9    558.3    505.9     96.4
   slow    every clk register              -    605.9    746.3        -    140.4
   fast    every clk register              -    428.6    534.6        -    106.0

Each trunk stage took 75 to 130 ps. The routed nets show why: every trunk
net climbed to M7 at its buffer, ran about 41 um of M6 to a side channel,
went up or down the side channel on M7 and came back over 41 um of M6, so
``clock_riser`` was 253 um of wire for 170 um of height, and the nets of
different pairs took different side channels. The 0.16 um wires did not help
either: the kit's extraction rules give M7 one width in their resistance
table (0.032 um), so ``clock_riser`` extracted to 3,342 ohm, the minimum
width's 13 ohm/um.

Slack on these wires was -46.5 ps setup at SS (an input port into the north
column-end unit) and -12.2 ps hold at FF (tile outputs to the block-column
ports), both from the uneven tile pins.

Whole sign-off of this database
-------------------------------

A whole ``signoff run`` on a copy of this database (configuration pointed at
the copy, 4 threads) found, besides the clock:

============================ ==============================================================
check                        finding
============================ ==============================================================
routing, lvs                 26 shorts and 41 spacing errors of the 0.16 um trunk wires
                             against each other and against the M6 and M7 straps, though
                             the detailed router reported none
parasitics, power, ir        instances named like bus bits (``scan_in[4]_buffer``) left
                             four nets without parasitics, and the power run stopped
equiv, rtl                   tile 0's ``scan_in[2]`` and ``scan_in[3]``, rewired by the
                             stitching through the south region's flops, differ from the
                             synthesised netlist and the RTL in functional mode
structure                    ``paddr[1:0]`` and ``penable`` are unread, by design
gatesim                      from one random start the bench judged ``s_out`` in the second
                             cycle of the power-on reset, before the reset can act
============================ ==============================================================

Fixes
-----

The trunk now lies on one vertical line in the middle of the west side
channel, where the router had taken it anyway, as a binary tree whose splits
sit at the midpoints of what they feed: pairs at the middle of tiles 0, 2, 4
and 6, the quad splits at the middle of tiles 1 and 5, the middle at the
middle of tile 3, a repeater halfway along each half, and repeaters at most
90 um apart on the riser. Each tile's leaf sits in the side channel just
below the tile and drives the pin across the channel under it. The end
regions tap the pair splits next to them through a BUFx4. No wide rule is
used. Chains 2 and 3 now run from tile 0 to tile 7, then through the north
region and the south region to their port buffers, so no tile input is
rewired. Port buffers no longer carry brackets in their names. The bench
waits for the reset's entry latency at power-on. The unread APB inputs are
listed under ``[[allow]]`` with their reason.

==================================== ========================= ===================
figure (global route, SS)            trunk over the tiles (S4)  west side channel
==================================== ========================= ===================
tile clock pins                      521.3 to 574.8 ps          388.3 to 394.1 ps
every clk register                   665.3 to 762.8 ps          532.4 to 582.1 ps
skew over every clk register         97.5 ps                    49.8 ps
==================================== ========================= ===================

Both columns are the global route's estimate, before any wide rule.