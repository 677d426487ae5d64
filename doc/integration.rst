Eland-RT integration
====================

Eland-RT (``eland_rt``) is one routing slice of the device, which places 96
of them. Each slice is a hard block, a tall column of eight routing tiles
(``eland_tile``) with a south and a north region of shared logic. The
tiles' crossbars are on their own switchable rail, VDD_XB, and everything
else is on VDD. Port behaviour and registers are specified in the Eland-RT
interface document, and the design in the Eland-RT specification.

The slice comes in two grades with the same ports and function: grade 1 at
1.06 GHz, which the sections below describe, and grade 2 at 1.20 GHz, whose
differences are in section Grade 2 at the end.

Measured figures depend on the run that made them and change from run to
run. They are kept in one table under Figures and open items, each with its
run, and the text refers to that table. Limits and budgets stated in the
text belong to the specification and do not change with a run.

Delivered views
---------------

``make handoff`` builds both levels and collects their views into one
folder. ``make handoff-collect`` collects what the build folders already
hold. Both first read the UPF against the layouts of both levels
(``make upf-check``) and stop if it does not match them. The run name is
given on the command line (``make handoff RUN=S15``) and is ``unnamed``
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``eland_rt/eland_rt.gds``, ``.lef``, ``.v``, ``.spef``
     - slice layout with the tiles' layout merged in, abstract, final netlist and extracted parasitics
   * - ``eland_rt/eland_rt_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - slice timing views, one session a corner, from constraints without a driving cell
   * - ``eland_rt/eland_rt_func.sdc``, ``_func_xboff.sdc``, ``_shift.sdc``
     - slice constraints, one file a mode
   * - ``eland_tile/...``
     - the same views of the tile
   * - ``eland.upf``
     - power intent of the slice
   * - ``eland_rt_bumps.csv``, ``eland_rt_power_sources.toml``
     - bump map, and the feed points on the M9 straps that the IR analysis uses
   * - ``eland_rt_pins.csv``, ``eland_tile_pins.csv``
     - pin orders: side, position along the side, pin, direction, layer and centre of every signal pin
   * - ``MANIFEST.txt``
     - run name, commit and whether the working tree differed from it, and the SHA-256 and size of every file

One SPEF is written for each level, because the kit has one extraction rule
set for all corners. A delivered file is checked by comparing its SHA-256
with its line in the manifest.

Outline and pin sides
---------------------

The slice is a rectangle, tall in the north-south direction. The tiles are
stacked in orientation R0 from ``u_tile0`` at the south to ``u_tile7`` at
the north, with channels between them and along both long sides. The south
region holds the APB slave, the clock crossing, the configuration master,
the slot counter, the power sequencer and the south column-end unit. The
north region holds the north column-end unit. The slice routes signals on M1
to M7 and keeps M8 and M9 for its power grid.

.. code-block:: text

                      north edge, M5: n_* column-end link and segments,
                      scan_out of chains 0 to 3
               +---------------------------------------------+
               |                north region                 |
               |   +-------------------------------------+   |
               |   |               u_tile7               |   |
               |   +-------------------------------------+   |
    west edge  |                     ...                     |  east edge
    M4: w_*    |   +-------------------------------------+   |  M4: e_*
    of tile k  |   |               u_tile1               |   |  of tile k
    at tile k  |   +-------------------------------------+   |  at tile k
               |   +-------------------------------------+   |
               |   |               u_tile0               |   |
               |   +-------------------------------------+   |
          clk ->                south region                 |
               +---------------------------------------------+
                      south edge, M5: s_* column-end link and segments,
                      APB, resets, power handshake, slot_sync, scan

   The slice outline, not to scale. Sizes are under Figures and open items.

.. figure:: ../runs/slice_final.png

   The routed slice of run S15, south end at the left.

.. figure:: ../runs/slice_column.png

   The ``clk`` trunk of run S15 over the whole column, south end at the left
   and west edge at the top, with its buffers named.

.. figure:: ../runs/slice_south.png

   The south region and tile 0 of run S15, with the ``clk`` entry, the trunk
   root and the south region's delay line.

.. figure:: ../runs/slice_pitch.png

   Tiles 3 and 4 of run S15 with the channel between them and the trunk's
   middle split.

.. list-table:: Slice pins by edge
   :header-rows: 1
   :widths: 12 8 12 68

   * - edge
     - layer
     - pins (S15)
     - contents
   * - west
     - M4
     - 4,145
     - ``clk`` at the south end, then ``w_seg_in``, ``w_in_*``, ``w_out_*`` and ``w_seg_out`` of each tile at the height of that tile
   * - east
     - M4
     - 4,144
     - ``e_*`` of each tile at the height of that tile, at the same heights as the west pins
   * - north
     - M5
     - 262
     - ``n_seg_out``, ``n_out_*``, ``n_in_*``, ``scan_out`` of chains 0 to 3, ``n_seg_in``
   * - south
     - M5
     - 356
     - ``pclk``, ``presetn``, ``rst_n``, ``por_n``, APB, ``pwr_req``, ``pwr_ack``, ``slot_sync``, ``scan_en``, ``test_mode``, the scan pins of the south region's chains, ``s_seg_in``, ``s_in_*``, ``s_out_*``, ``scan_in`` of the chains through the tiles, ``s_seg_out``

The power pins of the slice are its bumps (see Bump map). No signal pin is
on M8 or M9.

Pin orders
----------

Every stream, segment and scan bus of the slice keeps its bits in index
order along its edge, bit 0 at the west end of a north or south edge and at
the south end of a west or east edge. The APB buses do not (see below). The
exact positions are in the delivered pin-order files.

On the west and east edges each tile has its own band, at the height of the
tile pins it feeds, with one buffer for each pin in the side channel. From
south to north within the band of tile k, each side carries:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - pins
     - bits
     - slice bits
   * - ``*_seg_in``
     - ``Q`` = 64
     - ``64k`` to ``64k + 63``
   * - ``*_in_valid``, ``*_in_data`` of stream 0
     - 1 and 64
     - valid ``3k``, data ``64(3k)`` to ``64(3k) + 63``
   * - ``*_out_valid``, ``*_out_data`` of stream 0
     - 1 and 64
     - as the inputs
   * - streams 1 and 2, in the same way
     - 2 x 130
     - valid ``3k + i``, data ``64(3k + i)`` upwards
   * - ``*_seg_out``
     - ``Q`` = 64
     - ``64k`` to ``64k + 63``

A device block column that orders its pins the same way, bit 0 lowest,
connects to every bus along one trajectory.

On the north and south edges the pins are mirrored. Each north pin lies at
the same x as the south pin that it meets in the slice above or below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - order
     - north edge, west to east
     - south edge, west to east
   * - 1
     - ``n_seg_out[63:0]``
     - ``s_seg_in[63:0]``
   * - 2
     - ``n_out_valid``, ``n_out_data[63:0]``
     - ``s_in_valid``, ``s_in_data[63:0]``
   * - 3
     - ``n_in_valid``, ``n_in_data[63:0]``
     - ``s_out_valid``, ``s_out_data[63:0]``
   * - 4
     - ``scan_out`` of chains 0 to 3
     - ``scan_in`` of chains 0 to 3
   * - 5
     - ``n_seg_in[63:0]``
     - ``s_seg_out[63:0]``

The south edge also carries the clock, reset, APB, power, ``slot_sync`` and
test pins and the scan pins of the south region's chains 4 and 5
(``scan_in[4]``, ``scan_in[5]``, ``scan_out[4]``, ``scan_out[5]``). They lie
west of ``s_seg_in`` and, in run S15, between its bits 0 to 36, with nothing
above them on the north edge. They are placed in the order of their names as text
(``paddr[0]``, ``paddr[10]``, ``paddr[11]``, ``paddr[1]`` and so on), so
the APB buses are not in bit order.

The tile follows the same rules, and its views are delivered because the
slice layout contains it. Its west and east edges carry ``*_seg_in``, the
three streams in and out in turn, and ``*_seg_out`` on M4. Its north and
south edges carry the segments, the control chain, the vertical streams, the
response chain and the scan pins on M5, mirrored in the same way, with
``tile_id``, ``clk``, ``scan_en`` and ``test_mode`` on the south edge alone
and ``clk`` at its middle. The Eland-RT interface document lists the pairs
in its section Tile ports.

Matched-order buses
~~~~~~~~~~~~~~~~~~~

Inside the slice, each north pin of tile k lies straight below the matching
south pin of tile k+1, so every tile-to-tile bus crosses the horizontal
channel as parallel M5 wires of equal length. Between slices the same holds
when two slices are placed one above the other at the same x: the upper
slice's ``s_in_*`` lies above the lower slice's ``n_out_*``, its
``s_seg_in`` above ``n_seg_out``, and so on for every bit. The column-end
link between slices then runs as one bundle along one trajectory with the
same pin order at both ends. This is the routing of a link with matched pin
orders described in "Architecture level techniques for process variation
tolerance in networks-on-chip", section 3.5, Development of a new physical
routing approach for robust bundled signalling on NoC links, whose section
3.5.2.1, Pin placement and ordering, orders a link whose pins face north at
one block and south at the other from left to right at both ends. A slice
whose north or south neighbour is offset in x, or mirrored, loses that
property, and its column-end link must then be routed and timed as a
scattered bus.

Bump map
--------

Bumps stand on a 40 um array over the whole outline. The array has
``floor(W / 40)`` columns and ``floor(H / 40)`` rows for an outline of W by
H um, centred on the outline. Column i counts from the west and row j from
the south, both from 0.

============================ ==========
bump (i, j)                  supply
============================ ==========
``i + j`` even               VSS
``(i - j) mod 4 = 1``        VDD
``(i - j) mod 4 = 3``        VDD_XB
============================ ==========

Every other bump is VSS, and VDD and VDD_XB alternate along every row and
column. For the outline of run S15 (92.808 x 694.710 um) the map has 2
columns at x = 26.404 and 66.404 um and 17 rows at y = 27.355 + 40j um,
which give 17 VSS, 9 VDD and 8 VDD_XB bumps in the pattern below.

============ ============ ============
row j        column 0     column 1
============ ============ ============
j mod 4 = 0  VSS          VDD
j mod 4 = 1  VDD_XB       VSS
j mod 4 = 2  VSS          VDD_XB
j mod 4 = 3  VDD          VSS
============ ============ ============

Each bump lands on a round pad 20 um across, which is the footprint that the
package must provide (Eland-RT specification, section Bump map). The IR
analysis feeds each bump at every strap-wide square of its supply's M9
straps that lies wholly under the pad. These feed points are listed in
``eland_rt_power_sources.toml``.

Clock
-----

``clk`` enters the slice on the west edge at its south end, on M4 (position
under Figures and open items). From there a balanced trunk in the west side
channel climbs to the middle of the column and splits in three levels to the
eight tile clock pins, through five BUFx12f stages on every path. They are
SLVT except the splits that the slice's ECO swaps to LVT or RVT to balance
the tile pins. The branches to the south and north regions end in delay
lines, which are set again on the extracted wires after routing so that the
regions' flops see the tiles' mean insertion. ``pclk`` has its own local
tree in the south region and enters on the south edge.

=========================================== ========= ==========================================
item                                        budget    split
=========================================== ========= ==========================================
insertion, ``clk`` pin to any flop, SS      595 ps    trunk 300 ps, tile 250 ps, margin 45 ps
skew, any two ``clk`` flops of the slice    100 ps    trunk mismatch 30 ps, inside a tile 50 ps,
                                                      end regions against tiles 20 ps
=========================================== ========= ==========================================

The region spine is designed against the 595 ps insertion at SS. Flat timing
of run S15 on T9 measures at most 571.0 ps at SS, within that budget, and a
skew of 67.6 ps over every ``clk`` flop (Figures and open items). Every port
budget below counts from the mean ``clk`` arrival at the slice's registers,
not from the ``clk`` pin, so the device's registers on the other side of a
port must be clocked at that mean arrival, which is the spine's arrival at
the slice pin plus the slice's insertion.

The delivered timing views are written with the slice's clock tree
propagated and no source latency, so their arcs are referred to the ``clk``
and ``pclk`` pins.

Port budgets
------------

Port budgets are the input and output delays outside the slice, counted
from the mean arrival of the port's clock at the slice's registers. The
minimum input and output delays are 0 on every clocked port.

.. list-table::
   :header-rows: 1
   :widths: 20 32 10 19 19

   * - interface
     - ports
     - clock
     - ``func``, ``func_xboff``
     - ``shift``
   * - block columns
     - ``w_*``, ``e_*``
     - ``clk``
     - 377 ps
     - 377 ps
   * - column ends
     - ``n_*``, ``s_*``
     - ``clk``
     - 472 ps
     - 472 ps
   * - slot phase
     - ``slot_sync`` (input)
     - ``clk``
     - 472 ps
     - 472 ps
   * - scan, chains on ``clk``
     - their ``scan_in`` and ``scan_out``
     - ``clk``
     - 472 ps
     - 2.0 ns
   * - scan, chain 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 472 ps
     - 2.0 ns
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - asynchronous inputs
     - ``rst_n``, ``presetn``, ``por_n``, ``pwr_ack``
     - none
     - 943 ps to the first register
     - 943 ps to the first register
   * - power request
     - ``pwr_req`` (output)
     - none
     - 943 ps to the pin
     - held high

The same figure applies to inputs and outputs. ``clk`` has a period of
0.943 ns in ``func`` and ``func_xboff`` and 10 ns in ``shift``, and ``pclk``
10 ns in every mode. Setup uncertainty is 28 ps and hold uncertainty 8 ps.
The slice's own part of a path is what the budget leaves of the period less
the setup uncertainty, ``943 - 28 - 377 = 538`` ps for the block columns and
``943 - 28 - 472 = 443`` ps for the column ends and ``slot_sync``.

Between two slices stacked in the device, the lower slice's column-end
outputs are timed to leave within 443 ps of its mean arrival, and the upper
slice's inputs are timed to arrive within 472 ps of its own. When both use
their full part, 29 ps remain for the bundle between them and for the
difference between the two slices' mean clock arrivals. Every column-end
port is driven by or feeds a register in a column-end unit, through the
port's own buffer.

The asynchronous pins carry a maximum delay of 943 ps from the pin to the
first register, without clock latency, and no hold check. ``pwr_req`` has
the same bound to the pin and is synchronised by the power manager. In
``shift`` it is held high by ``test_mode`` and has no timing.

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a load of
5 fF, which stands for the neighbour block's driver and a few um of wire.
A device driver weaker than BUFx4, or a load above 5 fF, must be timed
again against the views.

Slot phase
----------

``slot_sync`` aligns the slot phase of every tile to the device's schedule.
It is an input on the south edge, timed to ``clk`` with the column-end
budget of 472 ps, because it is distributed down the block column with the
column-end links.

Drive it high for one ``clk`` cycle in the cycle in which the device's
schedule has slot 0 at the block-column inputs. A pulse every 16 cycles is
the simplest use. A pulse that agrees with the current phase changes
nothing. After one that moves the phase, the word presented at a
block-column input 16 cycles later is in slot 0, and words presented in the
cycles between may be switched by either phase. A pulse
during a core reset is lost, so at least one pulse must follow every release
of ``rst_n`` before traffic is switched. The slot rules are given in the
Eland-RT interface document, section Crossbar.

Power-on and reset
------------------

The slice has three asynchronous, active-low resets: ``rst_n`` for the core
logic, ``presetn`` for the APB logic and ``por_n`` for the power request
alone. ``clk`` and ``pclk`` must run while any of them is low.

=================== ==================================== ==============================================
reset               shortest pulse                       effect
=================== ==================================== ==============================================
``rst_n``           8 ``clk`` cycles                     every tile and both regions, in one cycle,
                                                         with ``pwr_req`` kept
``presetn``         4 ``pclk`` cycles                    the APB side only
``por_n``           at power-on only, with the others    clears ``pwr_req``
=================== ==================================== ==============================================

At power-on:

1. Power VDD with ``por_n``, ``rst_n`` and ``presetn`` low and ``clk`` and
   ``pclk`` running. VDD_XB stays off until the sequencer requests it.
2. Hold all three low together for at least 8 ``pclk`` cycles (80 ns).
   ``pwr_req`` is unknown until ``por_n`` has acted, so the power manager
   ignores it while ``por_n`` is low.
3. Release ``por_n`` no later than ``rst_n``. A power-up command accepted
   while ``por_n`` is still low would leave the sequencer waiting with
   ``pwr_req`` low until the next core reset.
4. Release ``rst_n`` and ``presetn``. Every tile and both regions leave
   reset in the same ``clk`` cycle, a fixed number of cycles after ``rst_n``
   rises, given in the Eland-RT interface document, section Resets. An APB
   access started during the reset is held with ``pready`` low and then
   performed.
5. Send a ``slot_sync`` pulse, then power up VDD_XB as below and load the
   slot tables.

A core reset alone never removes VDD_XB. It closes the clamps, resets the
crossbars and stops their clocks, and the sequencer then resumes from the
handshake that it finds. After a core reset, software reads STATUS, completes
a power-up if it reads POWERED, and reloads the slot tables once STATUS reads
ON.

An APB access in flight when ``rst_n`` falls can still end at the first
rising edge of ``pclk`` after the fall (the second if the fall comes within
the setup time of ``pready``'s register), and after that ``pready`` stays low
until the core has left reset. The core enters reset more than 14 ``clk``
periods after the fall, later than any such end, so an access answered then
was performed before the reset, which undoes a write to a register that it
clears. An access that has not ended is performed after the reset. A COMMAND
that the core had already performed is then performed again and can be
refused, for example a power-up that finds the sequencer in WAIT_UP, so
software reads STATUS after every core reset and after a COMMAND that ends
in PSLVERR. The rules are in the Eland-RT interface document, section Resets.

VDD_XB power-down and power-up
------------------------------

VDD_XB is switched off at the board regulator by the device's power manager,
which talks to the slice's power sequencer through a four-phase handshake:
``pwr_req`` rises, ``pwr_ack`` rises, ``pwr_req`` falls, ``pwr_ack`` falls.
The manager must:

* raise ``pwr_ack`` only once VDD_XB is up and within its operating range,
* keep VDD_XB up while ``pwr_req`` is high,
* after ``pwr_req`` falls, remove VDD_XB and lower ``pwr_ack`` only once the
  rail is off.

``pwr_ack`` is asynchronous and passes a two-flop synchroniser in the slice,
so the manager may answer at any time and as slowly as it needs. The
fallback network, the configuration registers and every always-on port keep
working while VDD_XB is off, and with the rail off every stream output is
invalid with zero data.

Software drives the sequence over APB through node 10: STATUS at address
``0xA00`` (bits 2:0 the state) and COMMAND at ``0xA04`` (1 power up, 2 power
down). The states, their codes and the commands that each accepts are given
in the Eland-RT interface document, section Power sequencer. Each step below
is at least 16 ``clk`` cycles after the one before, and tile k follows the
sequencer's controls k + 1 cycles later.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - step
     - power-up (COMMAND 1 in OFF)
     - power-down (COMMAND 2 in ON or POWERED)
   * - 1
     - ``pwr_req`` rises (WAIT_UP)
     - clamps close (DOWN)
   * - 2
     - ``pwr_ack`` high: crossbar clocks start with their reset asserted (UP_RESET)
     - crossbar reset asserted
   * - 3
     - crossbar reset released (UP_RELEASE)
     - crossbar clocks stop
   * - 4
     - clamps open
     - ``pwr_req`` falls (WAIT_DOWN)
   * - 5
     - ON: slot tables can be loaded
     - ``pwr_ack`` low: OFF

.. code-block:: text

   power-up      OFF  WAIT_UP     UP_RESET  UP_RELEASE          ON
                                  |<--16--->|<--16--->|<--16--->|
   pwr_req       ____/-------------------------------------------------------
   VDD_XB        _______/----------------------------------------------------
   pwr_ack       _____________/----------------------------------------------
   XB clock      _________________/------------------------------------------
   XB reset      ---------------------------\________________________________
   clamps open   _____________________________________/----------------------

   power-down    ON   DOWN                          WAIT_DOWN   OFF
                     |<--16--->|<--16--->|<--16--->|
   clamps open   ----\_______________________________________________________
   XB reset      ______________/---------------------------------------------
   XB clock      ------------------------\___________________________________
   pwr_req       ----------------------------------\_________________________
   VDD_XB        --------------------------------------\_____________________
   pwr_ack       ----------------------------------------------\_____________

   Handshake and sequencer controls at the sequencer, 16 cycles a step, not
   to scale. Tile k follows the controls k + 1 cycles later.

A power-up command in POWERED, where the rail is already up, starts at step
2. Slot-table accesses are refused with PSLVERR in every state except ON and
the last 16 cycles of UP_RELEASE, so software reloads the tables once STATUS
reads ON. A power-up command is accepted only in OFF or POWERED. After a power-down it is refused until
``pwr_ack`` has fallen and the sequencer has reached OFF, so a manager that
answers slowly is never asked to raise the rail while it is still removing
it.

Scan
----

Scan is full, with muxed scan flops, and no chain crosses a clock or power
domain. The chains, their clocks, domains and routes are listed in the
Eland-RT specification, section Modes and scan. The slice has six chains.
Chain 5 holds the south region's ``clk`` flops and has its own ports,
``scan_in[5]`` and ``scan_out[5]``, on the south edge. The chains on VDD_XB run
through the tiles' crossbars, so shift needs VDD_XB on. The flops along a
chain invert the data once per flop (their scan output is QN), so a pattern
comes out inverted when the chain's length is odd. Shift runs at 100 MHz on
both clocks.

To enter shift:

1. Set ``test_mode`` high. ``pwr_req`` then goes high whatever the sequencer
   holds, and it stays high while ``test_mode`` is high.
2. Wait for ``pwr_ack`` high, so that VDD_XB is up for the whole test.
3. Set ``scan_en`` high and shift. ``test_mode`` holds the VDD_XB chain exits'
   clamps open and runs the crossbars' clocks.

To leave shift:

1. Set ``scan_en`` low, keeping ``test_mode`` high.
2. Hold ``por_n`` and ``rst_n`` low for at least 16 ``clk`` cycles, so that
   the clamps close and the request register, which holds test data after
   shift, is cleared.
3. Set ``test_mode`` low. ``pwr_req`` then follows the cleared request
   register and falls, and the power manager can remove VDD_XB.
4. Release ``por_n`` no later than ``rst_n``, and continue as after
   power-on.

Power and IR drop
-----------------

The requirement allows a static drop of 3% on each rail at 1.25 times the
peak load, which is 2.4% at the peak load. The drops of the two levels add
along the path from a bump to a cell, so the allowance is shared between
them as follows.

====================================== ========== ===================================================
level                                  drop       path
====================================== ========== ===================================================
tile, each rail, at peak load          0.6%       from the tile's M6 power pins to its cells
slice, each rail, at peak load         1.8%       from the bumps through M9, M8 and M7 to the tile
                                                  pins and the regions' grids
====================================== ========== ===================================================

The analysis feeds each rail at its bumps, so the allowance counts from the
bump. Drop in the package and in the device's supply network ahead of the
bumps is outside it and belongs to the device budget. The peak load is the bench workload, in which every crossbar output
is valid in every cycle with random data and every fallback segment toggles
in every cycle. Its power is under Figures and open items.

Figures and open items
----------------------

The current hand-off is tile run T9 with slice run S15, which shares the
routed database of S13 (rebuilt from synthesis at ee4263b after the change
to the APB slave's response at a core reset) and repeats its ECO with the
hold rules of 0ca28b8. ``make signoff`` from a clean clone of 0ca28b8 gives
SIGNOFF PASS at both levels, and all of its own checks pass on S15. Release 1.1
was signed off on T9 and S8 (with spare cells), and its main figures are in
the project's README and release record. Each figure below names the run
that made it, and runs are recorded in the project's run table. The own
checks' figures are from that ``make signoff``, or from run S8 and release
1.1 for a figure that was not measured again on S15.

.. list-table::
   :header-rows: 1
   :widths: 28 16 40 16

   * - item
     - limit
     - figure
     - run
   * - slice outline
     - at most 68,000 um2
     - 92.808 x 694.710 um (64,475 um2)
     - S15
   * - tile outline and pitch
     -
     - 80.136 x 79.920 um, placed every 84.096 um at x = 6.336 um
     - T9, S15
   * - south and north region heights
     - at least 8 um
     - 14.592 um, 11.526 um
     - S15, ``make channel-check``
   * - channels
     - at most 10 um
     - 4.176 um between tiles, 6.336 um at the sides
     - S15, ``make channel-check``
   * - ``clk`` pin, centre
     -
     - west edge, M4, (0.042, 1.596) um
     - S15
   * - mean ``clk`` arrival at the slice's own registers, from which port budgets count
     -
     - 513.3 ps at SS, 417.8 ps at TT, 367.1 ps at FF
     - S15 sign-off
   * - ``clk`` insertion, pin to any flop, flat
     - 595 ps at SS
     - 503.4 to 571.0 ps at SS, 368.6 to 418.4 ps at FF
     - S15 on T9, ``make flat-timing``
   * - trunk, ``clk`` pin to tile clock pins, flat
     - 300 ps at SS
     - 343.4 to 348.0 ps at SS (miss, within the total above), 262.0 to 277.3 ps at FF
     - S15 on T9, ``make flat-timing``
   * - tile insertion and skew, pin to flop
     - 250 ps, 50 ps at SS
     - 183.5 ps, 41.0 ps
     - T9 sign-off
   * - ``clk`` skew over every flop, flat
     - 100 ps
     - 67.6 ps at SS, 49.8 ps at FF, with a trunk mismatch of 4.6 ps at SS (15.3 ps at FF) against 30 ps and the end regions 8.2 ps after the tile mean at SS and 8.3 ps before it at FF against 20 ps (6.2 ps after it and 11.8 ps before it in ``func_xboff``)
     - S15 on T9, ``make flat-timing``
   * - setup with the tile views
     - WNS at least 0
     - +12.3 ps at SS in ``func`` and ``func_xboff``
     - S15 sign-off
   * - hold with the tile views
     - WNS at least 0
     - +3.7 ps at FF in every mode
     - S15 sign-off
   * - flat timing, both final netlists
     - WNS at least 0
     - setup +10.0 ps at SS and hold +8.7 ps at FF in ``func``, +20.6 ps and +8.8 ps in ``func_xboff``, +582.5 ps and +8.7 ps in ``shift``
     - S15 on T9, ``make flat-timing``
   * - tile setup and hold
     - WNS at least 0
     - setup +8.2 ps at SS in ``func`` and +6.1 ps in ``func_xboff``, hold +8.7 ps at FF
     - T9 sign-off
   * - static IR drop, slice
     - 1.8% a rail
     - VDD 1.69%, VDD_XB 1.59%, VSS 1.67%
     - S15 sign-off
   * - static IR drop, tile
     - 0.6% a rail
     - VDD 0.57%, VDD_XB 0.38%, VSS 0.41%
     - T9 sign-off
   * - power at the workload, tile
     -
     - 18.31 mW over the workload window
     - T9 sign-off
   * - power at the workload, slice
     -
     - 164.1 mW, of which 146.5 mW in the tiles, on 0.064 mm2
     - S15 sign-off
   * - scan chain lengths
     -
     - 8,544, 8,544, 6,851, 6,842, 88 and 1,040 flops, six chains, traced through the final netlists, and a flush shifts through every chain; 176 spare flops (21 in each tile, 8 in the slice) and the 6 flops of the reset synchronisers are off the chains by design
     - S15, ``make checks-scan-slice checks-scan-slice-flush``
   * - power-down simulation, final netlists
     - no unknown at a port or always-on flop, and traffic after power-up
     - tile pass, with a core reset in each step of both sequences, 2,828 cycles, 7,066 always-on inputs checked, 2,203 words after power-up
     - T9, ``make checks-power-down``
   * - power-down simulation, slice final netlist
     - as above
     - pass, with 8 core resets each holding an APB access through it (4 of them a COMMAND write), 7,294 cycles, 64,764 always-on inputs checked, 890 words after power-up, and the reference model passes
     - S15, ``make checks-power-down-slice``
   * - UPF against both layouts
     - supplies, domains, fence and clamps match
     - pass, with the fence's spare cells counted apart from the domain split
     - T9, S15, ``make upf-check``
   * - bump map rule
     - the rule above, 20 um pads
     - pass, 34 bumps, 471 feed points
     - S15, ``make bump-check``
   * - slice throughput
     - 4,096 bits a cycle
     - 4,096
     - S15 sign-off
   * - tile crossing latency
     - exactly 3 cycles
     - 3
     - T9 sign-off
   * - tile start utilisation
     - 52%
     - core 51.7%, fence 52.2%, ring 53.2%
     - T9, ``make channel-check``
   * - slice equivalence and RTL checks
     - checked by sign-off
     - pass, 6 of 6 each, compared with ``scan_en`` low, so the six ``scan_out`` ports are covered by the chain trace and flush alone
     - S15 sign-off
   * - sign-off
     - SIGNOFF PASS
     - tile SIGNOFF PASS (27 checks), slice SIGNOFF PASS (29 checks)
     - T9, S15, ``make signoff`` at 0ca28b8
   * - sign-off for release
     - SIGNOFF PASS
     - with ``--release`` tile 28 and slice 30 checks, the record included
     - T9, S8, release 1.1
   * - hand-off views
     - every view from one run of each level
     - every view of the tile from T9 and of the slice from S15. The pin orders, bump map, feed points and slice abstract have the same SHA-256 as in run S8, and so have the tile's netlist, abstract and timing views, while the tile's GDS and SPEF differ, from the rebuild of T9 with the same netlist. Against run S13 only the slice's GDS, SPEF, netlist and timing views differ. The manifest marks the tree dirty because the run rewrote ``runs/signoff.csv``
     - ``make handoff``, manifest of run S15

Port slack at the slice pins
----------------------------

Worst slack of each interface at the slice pins in flat timing of both
final netlists, ``func`` at SS (run S15 on T9, ``make flat-timing``; each
mode and corner prints its own table in its log, and the lines are in
``runs/excerpts/flat_timing_S15.txt``):

============================ ========== ==========
interface                    setup ps   hold ps
============================ ========== ==========
west block column in         24.3       69.8
west block column out        60.2       143.8
east block column in         36.6       70.9
east block column out        55.4       145.5
north column end in          81.7       41.7
north column end out         213.4      144.8
south column end in          100.5      50.8
south column end out         168.2      120.6
``slot_sync`` in             162.9      84.3
APB in                       4,723.9    38.2
APB out                      4,493.5    154.6
``pwr_req`` out              660.4      no hold path
``scan_in``                  55.3       116.7
``scan_out``                 10.0       204.7
============================ ========== ==========

Supply current
--------------

The tile's own IR analysis (run T9 sign-off) draws 9.77 mW from VDD and
8.54 mW from VDD_XB, 13.96 mA and 12.20 mA at 0.7 V, and returns 26.2 mA
through VSS. The slice's analysis assigns each tile's whole power to every
supply that the tile touches, so its drops are conservative and its
totals are not a split. With the tiles' split, the slice (164.15 mW, run S15)
draws about 136.9 mA from VDD (17.7 mW of its own logic and 8 x 9.77 mW),
97.6 mA from VDD_XB (8 x 8.54 mW) and 234.5 mA through VSS.

The trunk mismatch of the flat clock is 4.6 ps at SS (run S15), within its
20 ps share, and the skew 67.6 ps against 100 ps.

Grade 2
-------

Grade 2 is the same slice closed at 1.20 GHz at SS (``make GRADE=2``). Its
function, port names, modes, power intent, scan chains and spare cells are
grade 1's, and everything above holds for it except what this section
states. Its views come from ``make GRADE=2 handoff`` (run S16 on tile run
T13), with the constraints of ``constraints/grade2``.

Port budgets
~~~~~~~~~~~~

``clk`` has a period of 0.833 ns in ``func`` and ``func_xboff``; ``pclk``
and the scan shift keep 10 ns, and the uncertainties 28 ps and 8 ps.

=================================== =================================== ======================
interface                           ``func``, ``func_xboff``            ``shift``
=================================== =================================== ======================
block columns ``w_*``, ``e_*``      333 ps                              333 ps
column ends ``n_*``, ``s_*``        417 ps                              417 ps
``slot_sync``                       417 ps                              417 ps
scan ports                          417 ps                              2.0 ns
APB                                 5 ns                                5 ns
asynchronous inputs                 833 ps to the first register        833 ps
``pwr_req``                         833 ps to the pin                   held high
=================================== =================================== ======================

The slice's own part of a path is ``833 - 28 - 333 = 472`` ps on the block
columns and ``833 - 28 - 417 = 388`` ps on the column ends. Between two
stacked grade-2 slices the column-end bundle and the difference of their
mean clock arrivals keep ``417 - 388 = 29`` ps, as in grade 1, when both
use their full part.

Outline and pins
~~~~~~~~~~~~~~~~

In run S16 the slice is 93.132 x 697.950 um (65,001 um2) with the same
2 x 17 bump array and supply pattern (bump map and feed points in
``views/grade2``). The tile is 80.460 x 80.460 um, placed every 84.480 um
at x = 6.336 um, with 4.020 um channels between tiles, 6.336 um at the
sides, and end regions of 14.592 um (south) and 11.538 um (north). ``clk`` enters
on the west edge, M4, at (0.000, 1.584) um (lower left of the pin).

Pins keep their edges, layers and counts: 4,145 west, 4,144 east, 262
north and 356 south on the slice, 1,738 on the tile. Their positions follow
the grade's tile pitch. The order along the south edge differs from grade
1's in 35 pins, where APB and control pins and ``s_seg_in`` interleave
differently; the tile's order is the same. Each grade is placed from its
own pin file (``eland_rt_pins.csv`` of its hand-off).

Port slack at the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of each interface at the slice pins in flat timing of both
final netlists (run S16 on T13, ``make GRADE=2 static-check``; lines in
``runs/excerpts/flat_timing_S16.txt``), in ps. ``pwr_req`` has no hold path,
and no timing in ``shift``, where ``test_mode`` holds it high.

Hold is thinnest at FF on the inputs: 3.7 ps on the south column end and
5.7 to 8.8 ps on the block columns and ``scan_in``, whose paths end in
registers of tile 0, the tile that the trunk reaches last at FF (see
Figures).

Setup:

================================ ========= ========= ============= ============= ========= =========
interface                        func SS   func FF   func_xboff SS func_xboff FF shift SS  shift FF
================================ ========= ========= ============= ============= ========= =========
west block column in             25.0      212.8     21.9          210.8         9,192.0   9,379.8
west block column out            78.4      250.3     81.5          281.7         9,245.4   9,417.3
east block column in             33.4      220.2     30.3          218.2         9,200.4   9,387.2
east block column out            104.8     242.4     135.2         296.1         9,271.8   9,409.4
north column end in              23.6      196.6     20.5          194.6         9,190.6   9,363.6
north column end out             174.3     300.9     177.3         302.9         9,341.3   9,467.9
south column end in              43.2      211.9     40.2          210.0         9,210.2   9,378.9
south column end out             141.5     283.2     144.5         285.2         9,308.5   9,450.2
``slot_sync`` in                 126.8     249.2     123.7         247.2         9,293.8   9,416.2
APB in                           4,728.6   4,859.7   4,728.6       4,859.7       4,728.6   4,859.7
APB out                          4,450.1   4,704.1   4,450.1       4,704.1       4,450.1   4,704.1
``pwr_req`` out                  530.1     689.7     530.1         689.7         none      none
scan in                          64.2      223.0     61.2          221.0         7,648.2   7,807.0
scan out                         73.9      205.3     146.0         289.6         7,705.2   7,846.8
================================ ========= ========= ============= ============= ========= =========

Hold:

================================ ========= ========= ============= ============= ========= =========
interface                        func SS   func FF   func_xboff SS func_xboff FF shift SS  shift FF
================================ ========= ========= ============= ============= ========= =========
west block column in             52.5      6.8       54.7          10.2          52.5      6.8
west block column out            136.4     59.2      134.3         56.2          136.4     59.2
east block column in             47.3      5.7       49.5          9.9           47.3      5.7
east block column out            131.8     55.5      129.7         52.5          131.8     55.5
north column end in              57.1      17.1      59.2          20.1          57.1      17.1
north column end out             133.5     48.5      131.4         45.5          133.5     48.5
south column end in              43.9      3.7       46.0          6.7           43.9      3.7
south column end out             139.9     58.8      137.8         55.8          139.9     58.8
``slot_sync`` in                 60.8      11.0      63.0          14.0          60.8      11.0
APB in                           35.9      7.3       35.9          7.3           35.9      7.3
APB out                          145.1     67.1      145.1         67.1          145.1     67.1
``pwr_req`` out                  none      none      none          none          none      none
scan in                          81.9      8.8       84.0          11.8          81.9      8.8
scan out                         158.6     60.0      156.5         57.0          158.6     60.0
================================ ========= ========= ============= ============= ========= =========

Supply current
~~~~~~~~~~~~~~

The tile's own IR analysis (run T13 sign-off) draws 12.4 mW from VDD and
9.68 mW from VDD_XB, 17.7 mA and 13.8 mA at 0.7 V, and returns 31.6 mA
through VSS. With the tiles' split, the slice (196.01 mW at the workload,
run S16, of which 176.59 mW in the tiles and 19.43 mW in its own cells)
draws about 169.5 mA from VDD (19.43 mW and 8 x 12.4 mW), 110.6 mA from
VDD_XB (8 x 9.68 mW) and 280.0 mA through VSS.

The IR drop is split 0.38% to the tile and 2.02% to the slice on each rail
(grade 1: 0.6% and 1.8%), 2.4% together and 3% at 1.25 times the load.

Figures
~~~~~~~

``make GRADE=2 signoff`` from a clean clone of 0ca28b8 gives SIGNOFF PASS at
both levels, and all of its own checks pass on S16, flat timing included.
S16 shares the routed database of S14 and repeats its ECO with the hold
rules of 0ca28b8.

.. list-table::
   :header-rows: 1
   :widths: 28 16 40 16

   * - item
     - limit
     - figure
     - run
   * - tile setup and hold
     - WNS at least 0
     - setup +8.9 ps at SS in ``func`` and +7.2 ps in ``func_xboff``, hold +8.6 ps at FF
     - T13 sign-off
   * - tile insertion and skew, pin to flop
     - 250 ps, 50 ps at SS
     - 183.6 ps, 45.1 ps
     - T13 sign-off
   * - slice setup and hold with the tile views
     - WNS at least 0
     - +6.0 ps at SS, +2.4 ps at FF
     - S16 sign-off
   * - flat timing, both final netlists
     - WNS at least 0
     - setup +19.7 ps at SS and hold +3.7 ps at FF in ``func``, +19.7 ps and +6.7 ps in ``func_xboff``, +476.6 ps and +3.7 ps in ``shift``
     - S16 on T13, ``make GRADE=2 flat-timing``
   * - ``clk`` insertion and skew, flat
     - 595 ps, 100 ps
     - 569.6 ps at SS; skew 65.7 ps at SS and 58.4 ps at FF, trunk mismatch 12.1 ps (SS) and 21.6 ps (FF, tile 0 after tile 4) against 30 ps, end regions 14.2 ps after the tile mean at SS and 2.5 ps before it at FF against 20 ps
     - S16 on T13, ``make GRADE=2 flat-timing``
   * - static IR drop, tile
     - 0.38% a rail
     - VDD 0.36%, VDD_XB 0.22%, VSS 0.37%
     - T13 sign-off
   * - static IR drop, slice
     - 2.02% a rail
     - VDD 1.97%, VDD_XB 1.97%, VSS 1.99%
     - S16 sign-off
   * - IR drop, both levels at 1.25 times the load
     - 3% a rail
     - VDD 2.91%, VDD_XB 2.73%, VSS 2.95%
     - T13, S16 sign-off
   * - power at the workload
     -
     - tile 22.07 mW, slice 196.01 mW
     - T13, S16 sign-off
   * - scan chain lengths
     -
     - 8,544, 8,544, 6,851, 6,842, 88 and 1,040 flops, traced, and a flush shifts through every chain
     - S16, ``make GRADE=2 checks-scan-slice checks-scan-slice-flush``
   * - power-down simulation, final netlists
     - as grade 1
     - tile pass, 2,828 cycles, 7,078 always-on inputs, 2,203 words; slice pass, 7,294 cycles, 64,860 always-on inputs checked, 890 words after power-up
     - T13, S16, ``make GRADE=2 checks-power-down checks-power-down-slice``
   * - SLVT share
     - at most 25%
     - 5.49% of the slice with each tile counted eight times (tile 5.70%)
     - S16 on T13, ``make GRADE=2 slvt-check``
   * - sign-off
     - SIGNOFF PASS
     - tile SIGNOFF PASS (27 checks), slice SIGNOFF PASS (29 checks)
     - T13, S16, ``make GRADE=2 signoff`` at 0ca28b8
   * - sign-off for release
     - SIGNOFF PASS
     - with ``--release`` tile 28 and slice 30 checks, the record included
     - T13, S10, release 1.2
   * - hand-off views
     - every view from one run of each level
     - every view of the tile from T13 and of the slice from S16, UPF checked against both layouts. The pin orders, bump map, feed points and slice abstract have the same SHA-256 as in run S10, and so have the tile's netlist, abstract and timing views, while the tile's GDS and SPEF differ. Against run S14 only the slice's GDS, SPEF, netlist and timing views differ. The manifest marks the tree dirty because the run rewrote ``runs/signoff.csv``
     - ``make GRADE=2 handoff``, manifest of run S16
