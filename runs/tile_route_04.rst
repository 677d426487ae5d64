Tile run T8: outline at 52% and a faster tree
=============================================

Run T8 rebuilt the tile from the floorplan on the scripts of commits facf022
to d71b23f (synthesis unchanged from run T6). Two changes drove it. The
floorplan was sized from the netlist's estimate of 3,238 um2, while the
database held 3,101 um2 at the start of placement, so the core started at
48.7% against 52%. The tree's latest branch, the fence's 1,624 registers
behind the XB gate, set every other branch's delay and gave 236 ps of
insertion, which the slice's budget cannot carry.

Fixes
-----

* A sizing pass runs floorplan, grid, scan swap, port buffers and global
  placement on the estimate and measures the cell area there
  (``build/tile/sizing/area.txt``: 3,099.8 um2, fence group 1,392.3 um2).
  The floorplan is sized from it, with half of the gap between the domains
  added to the core.
* Every clock cell is SLVT, and the XB gate takes ICGx5 in place of the
  wrapper's ICGx1. SLVT stays barred from logic (``TILE_LAYOUT_DONT_USE``),
  and the final fill gained the SLVT filler, which the legaliser asked for
  beside the clock cells (DPL-0050).
* The ECO's hold step read a stale path end after its first buffer and
  stopped the timer on an assertion. The endpoints are now taken before
  any edit.
* The tile bench prints its workload window, and sign-off's power is taken
  over it (18.25 mW, against 17.70 mW over the whole run).

.. code-block:: text

   die 79.704 x 79.920 um, core 77.544 x 77.760 um, fence 51.732 x 51.840 um at (13.986, 14.040), ring 12.906 um
   round 0 branch clock_fence_registers      mean  184.0 ps, target  184.0 ps, +0 delay buffers
   SIGNOFF PASS eland_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Before and after
----------------

======================================== =================== ===================
figure                                   T7                  T8
======================================== =================== ===================
die (um2)                                6,719               6,370
start utilisation, core / fence / ring   48.7 / 48.9 / 50.1% 51.4 / 51.9 / 52.8%
latest branch mean at placement, SS (ps) 232.7               184.0
clock latency, sign-off, SS (ps)         236                 182.4
clock skew, sign-off (ps)                38                  27.7
view insertion with derates, SS (ps)     192.9 to 265.1      149.7 to 204.2
setup WNS, SS, func / func_xboff (ps)    +3.8 / +4.6         +0.6 / +8.5
hold WNS, FF (ps)                        +8.2                +7.7
worst slew, FF (ps)                      282.7               300.5
IR drop VDD / VDD_XB / VSS               0.46 / 0.53 / 0.48% 0.39 / 0.38 / 0.49%
power at the workload (mW)               17.30, whole run    18.25, window
======================================== =================== ===================

The start utilisation is that of ``build/tile/results/3_2_global_place.odb``
read by the channel check's own formula; the rest are sign-off's (run of
d71b23f, recorded in ``signoff.csv``). The view's insertion is that of
``scripts/tile_abstract.tcl`` with the slews of flat timing.

Open
----

Setup at SS is met by 0.6 ps in ``func``: the ECO's target is 5 ps, and the
ECO's own session read +0.7 ps after its reroute. The tile has no margin for
the 4 to 6 ps by which flat timing has read paths inside a block worse than
the block alone; flat timing of the next slice run decides it.
