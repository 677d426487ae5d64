Slice run S8: spare islands and the trunk balance
================================================

Run S8 rebuilt the slice from its floorplan on the scripts of 2d99a7f, on
the views and GDS of the tile of run T9 (synthesis unchanged). It adds 24
spare islands, eight in the end regions (four across the middle of each,
every other south one with its flop on ``pclk``) and one beside the middle
of each tile in each side channel (no flop), and balances the clock trunk
in the ECO's first round.

.. code-block:: text

   outline_um 92.808 694.710          (tile 80.136 x 79.920, channels 6.336 and 4.176 um)
   south_region_um 92.808 14.592, north_region_um 92.808 11.526
   spare_islands 24, spare_cells 392, spare_area_um2 34.76, spare_share_pct 1.74
   domain VDD islands 24 farthest_register_um 21.82 (a north column-end FIFO bit)

The tile grew by 0.432 um across, so the M5 pairs, which repeat every 2.7 um
from the middle of the west side channel, now put a VDD strap 0.07 um from
the tile's halo in the east side channel, and the grid stage stopped, since
the extra strap by the halo had no room (``FLW-0014``). A periodic pair that
stands within 0.5 um of the halo now serves in its place.

Trunk balance
-------------

The router again detoured the trunk's lower half, and the tile pins spread
by 24.1 ps at SS after routing. In the ECO's first round each quad and pair
split took, one at a time, the threshold voltage that narrowed the spread
without delaying the latest pin. The upper quad and pair 3 went to LVT, which
keeps their footprint and wires:

.. code-block:: text

   trunk_pins_before_ps: 329.2 326.7 326.1 328.3 313.9 314.4 305.1 305.3
   trunk_pins_after_ps: 329.2 326.7 326.1 328.3 324.5 325.0 321.7 321.9
   trunk_masters: BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L

(masters in the order lower quad, upper quad, pairs 0 to 3). The end
regions' delay lines were then set on the same extraction (south 4 steps to
2, north 3 to 1), 98 hold buffers were added and the slice was routed again
from its guides. The second round found nothing to mend.

ECO
---

.. code-block:: text

   corner   before    after   before    after   before    after   before    after
   SS        -13.0     12.2       15        0     26.9     38.2        0        0
   TT        149.8    125.0        0        0      3.8     19.2        0        0
   FF        205.4    188.7        0        0    -14.3      6.7      102        0

(worst setup and hold slack in ps and failing endpoints, ``func``, before
and after the ECO, on the kit's extraction with the tile's views.)
