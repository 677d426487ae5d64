Eland-RT specification
======================

Eland-RT is one routing slice of a datacenter FPGA. It is a column of eight
identical routing tiles with shared logic at both ends, built on ASAP7 for
1.06 GHz at the slow corner (SS, 0.63 V, 100 C). Each tile switches eight
valid-qualified 64-bit streams through a time-slotted crossbar and carries a
fallback network of single-driver segments. The crossbars sit on their own
0.7 V rail, VDD_XB, which the device's power manager switches off at the board
regulator when a design leaves the hard buses unused. Everything else,
including the fallback network and all configuration, stays on VDD.

What is seen at the ports and registers is specified in the Eland-RT interface
document, which is the contract for both levels. This specification describes
how the slice is built to meet it, and derives the sizes, budgets and margins
of the implementation.

Levels and units
----------------

The tile is hardened once and placed eight times. The slice is the top level.

============ ============== ============ =============== ======================
level        module         hardened as  planned cells   instances
============ ============== ============ =============== ======================
tile         ``eland_tile``  partition    22,000          ``u_tile0`` (bottom)
                                                          to ``u_tile7`` (top)
slice        ``eland_rt``    top          10,000 own      1
============ ============== ============ =============== ======================

The slice places about 186,000 cells in all and has no macros besides the
tiles. The sizing parameter is ``SEGMENTS``, the fallback segments per tile
(192 to 320, a multiple of 16). It is a package constant, because the tile is
instantiated without parameter overrides, and it is set once after the first
synthesis to the value whose tile cell count is nearest 22,000. That value is
256 (21,860 cells at commit ac3a4bd), which gives ``Q = 64`` segments on each
side.

The planned cells are estimates, and synthesis settings alone move a count
by about half. The size limits of sign-off are therefore ceilings at twice
the estimate, 44,000 cells for the tile and 20,000 for the slice's own
logic, which catch a runaway netlist and are not planned sizes.

A tile contains five units.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - unit
     - domain
     - contents
   * - crossbar (``eland_xbar``)
     - VDD_XB
     - 8 input port registers, 8 select registers, 8 select muxes (8:1 of 65 bits), 8 crossbar registers, 8 output port registers
   * - slot tables (``eland_slot_table``)
     - VDD_XB
     - 8 tables of 16 entries of 4 bits (512 flops), with readback
   * - fallback network (``eland_fallback``)
     - VDD
     - ``SEGMENTS`` segments, each a 16:1 mux with a 4-bit select and an edge register, with readback
   * - chain node (``eland_slot_seq``)
     - VDD
     - the tile's stage of the control and response chains, the reset delay, the slot index and the registered power controls
   * - isolation clamps (``eland_iso_clamp``)
     - VDD
     - one AND gate on each of the 520 stream output bits, the 32 readback bits and the 2 VDD_XB scan chain exits

The shared logic sits in a south region below tile 0 and a north region above
tile 7.

.. list-table::
   :header-rows: 1
   :widths: 30 12 13 45

   * - unit
     - region
     - clock
     - job
   * - APB3 slave (``eland_apb``)
     - south
     - ``pclk``
     - 32-bit APB3 with PREADY and PSLVERR
   * - clock crossing (``eland_apb_cdc``)
     - south
     - ``pclk``, ``clk``
     - four-phase request and acknowledge with held data, both directions, and the hold of accesses across a core reset
   * - configuration master (``eland_cfg_master``)
     - south
     - ``clk``
     - one request in flight, drives the control chain and serves nodes 9 and 10
   * - slot counter (``eland_slot_counter``)
     - south
     - ``clk``
     - 4-bit count, set by ``slot_sync``
   * - power sequencer (``eland_power_seq``)
     - south
     - ``clk``
     - ``pwr_req`` and ``pwr_ack``, XB clock, XB reset and clamp controls
   * - column-end units (``eland_col_end``)
     - south and north
     - ``clk``
     - link and segment retiming, two FIFOs and a weighted arbiter for the outgoing link
   * - reset synchronisers
     - south
     - ``clk``, ``pclk``
     - ``rst_n`` synchronisers on ``clk`` and on ``pclk`` and the ``presetn`` synchroniser, each with its retiming registers, ``por_n`` and ``pwr_ack`` synchronisers

Kit cells that must survive synthesis stand behind one-cell wrappers:
``eland_iso_clamp`` (AND2x2), ``eland_clock_gate`` (ICGx1 with its test
enable), ``eland_sync`` (two DFFHQNx1) and ``eland_reset_sync`` (two
DFFASRHQNx1). All other logic is inferred.

Crossbar
--------

A stream crosses a tile in exactly three cycles for every port pair, which is
the figure that the FPGA compiler schedules against. The input port register
captures a word presented in cycle c. In cycle c+1 the select mux of each
output picks one of the eight input registers under its select register, and
the crossbar register captures the result. In cycle c+2 the output port
register captures the crossbar register, and in cycle c+3 it drives the clamp
and the port. The crossbar register sits near the middle of the fence, so it
halves the longest wire, which runs from a west input register to an east
output register.

The select register of each output holds the slot-table entry for the slot of
the words that the input registers are loading. The entry is read in the same
cycle as the word is presented, with the slot index already registered in the
chain node, so the table read is not on the data path. A disabled entry loads
a clear valid bit and zero data into the crossbar register. Each tile moves 512
bits per cycle when every output is valid, and the slice 4,096.

The data registers of the crossbar have no reset. The valid bits, the select
registers and the slot tables reset to 0 under the VDD_XB reset, which is
synchronous and acts only while the VDD_XB clock runs. Power-up runs the clock
for at least 16 cycles with the reset asserted before the clamps open, which
flushes the three register stages with known values, so no unknown left by the
dark rail can reach a clamp while it is open.

Slot tables and slot phase
--------------------------

Each output has a table of 16 entries. An entry holds an enable bit and a
3-bit input index, and the tables are written and read back as 16 words per
tile, as the Eland-RT interface document gives in its section Register map.

The slot count is the same in every tile in every cycle, but it is not
broadcast. The slot counter in the south region drives the count field of the
control chain, which reaches tile k after k register stages, so the count that
tile k receives is k cycles old. The chain node adds ``tile_id + 1`` to the
received count and registers the sum, which is the slot index of the words
presented in the next cycle. The slot of a word presented at any stream input
of a tile in cycle c is therefore ``P(c) = chain_in_count(c - 1) + tile_id +
1`` (mod 16), the same in every tile.

The counter increments every cycle. It resets to 15, which makes ``P = 0`` in
the first cycle in which the chain nodes are out of reset, and every tile
follows the common phase from 9 cycles after that. The crossbar is dark for far
longer after any core reset, because the VDD_XB domain is held in reset until
software completes a power-up.

The ``slot_sync`` input aligns the phase to the device's schedule. It is
registered in the south region, and the counter then loads the value that
makes ``P(c + 16) = 0`` for a pulse in cycle c. Tiles switch to the new phase
in consecutive cycles as the load travels up the chain, so words presented in
cycles c+1 to c+15 may be switched by either phase. Pulses closer than 16
cycles act in turn, and the last one sets the phase. A pulse that agrees with
the current phase changes nothing. A pulse that arrives while the core logic is
in reset is lost, and the phase then runs from the reset until the next pulse.

The slot of a word at each port of the slice is as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - word
     - slot
   * - on ``w_in_*`` or ``e_in_*`` of the slice in cycle c
     - ``P(c)``
   * - on ``s_in_*`` or ``n_in_*`` of the slice in cycle c
     - ``P(c + 1)``, because the column-end unit registers it
   * - on a tile's ``n_in_*`` or ``s_in_*`` in cycle c
     - ``P(c)``
   * - leaving any output in cycle c + 3
     - ``P(c)``, the slot of the input word

Once a ``slot_sync`` pulse has taken effect, a word presented at a
block-column input 16n cycles after the pulse is in slot 0.

Fallback network
----------------

Each outgoing segment is driven by a 16:1 mux whose candidates are four
incoming segments from each of the four sides. Candidate v of the segment at
position p is incoming segment ``(p + (v mod 4) Q/4) mod Q`` of side ``v / 4``
(0 west, 1 east, 2 north, 3 south), so each incoming segment feeds sixteen
outgoing segments, four on each side. The mux output is registered next to
its output pin. No combinational path crosses a tile and no configuration can
form a timing loop, however the selects are set.

The 4-bit selects are written and read back as words of eight selects. Because
the select words lie all round the tile edge, readback goes through a
registered block of eight words and then a final 8:1 choice, which keeps the
readback within the response latency. Selects and segment registers reset to
0 under the core reset. The network is on VDD and works while VDD_XB is off.

Control chain
-------------

Every tile contains one node of the control chain. The chain carries the slot
count, the core reset, the three VDD_XB controls (reset, clock enable and
clamp open) and configuration requests up the column, one register per tile.
A response chain carries answers down. The chain registers have no reset,
because they carry the reset and the count themselves, and they pass every
field on unchanged in every cycle.

The core reset travels up the chain one cycle per tile, so tile k receives it
k cycles late. Tile k delays ``chain_in_reset`` by ``9 - k`` cycles, the north
column-end unit (node 8) delays the reset it receives from tile 7 by one, and
the south region delays the synchroniser's output by nine, so all nine nodes
and the south logic enter and leave reset in the same cycle.
The configuration master accepts no request before that cycle.

Each node uses its own registered copy of the VDD_XB controls, which takes the
reset values (reset asserted, clock off, clamps closed) under the node's local
reset. A control change made by the power sequencer reaches tile k k + 1
cycles later, and the sequencer waits at least 16 cycles between steps, so
none of these controls needs to reach the tiles in one cycle.

Configuration and readback
--------------------------

Software reaches every configuration bit over APB. The APB slave starts an
access in the setup phase and hands it to the clock crossing, which takes the
request fields from the bus, holds them stable and raises a request that
``clk`` synchronises with two flops. The configuration master sends a request up the chain (valid, write,
node index, word index, 32 data bits), or serves it locally for nodes 9 and
10. The node whose index matches answers three cycles after the request
reaches its ``chain_in``, and the answer comes down the response chain to the
master. The response returns through the crossing with a synchronised
acknowledge, and the slave raises ``pready`` with ``prdata`` and ``pslverr``.
Only one request is in flight, so a node's answer never meets another on the
response chain.

A core reset can reach the core while an acknowledge is on its way to
``pclk``, so the crossing does not rely on the core alone. The output of the
slave's own synchroniser of ``rst_n`` falls as soon as ``rst_n`` does, and
``pready``'s register takes it as an enable: no response is given from the
first ``pclk`` edge after the fall. If ``rst_n`` falls within that
register's setup time it can go metastable. It settles well within the
5 ns that the APB output budget leaves before the master samples it, and the
slave takes the response in the cycle in which ``pready`` is high, so the
slave's state follows the settled value. The raise of a request takes the same signal, in
the request's register alone, so no request raised after the fall reaches the
core after a short reset has already ended. The core enters reset more than
14 ``clk`` periods after ``rst_n`` falls (five retiming flops after the
``clk`` synchroniser), 11.7 ns at grade 2. That covers the 10 ns ``pclk``
period and the 833 ps by which the two paths from ``rst_n`` may differ
under the constraints, so every access that ends after the fall ends before
the core enters reset, and was performed before it.

From the second or third ``pclk`` edge after the fall, the ``pclk`` side sees
the reset through the retimed output of that synchroniser and through a flag
that ``clk`` raises from the first retimed reset cycle until the south logic
has left reset, synchronised to ``pclk``. While either is set it withdraws the
request and gives no response, and it raises the request again once both have
cleared. The ``clk`` side keeps a raised acknowledge through the reset until
the request falls, so no acknowledge pulse is cut short, and a request still
up when the reset ends is taken only after it has fallen and risen again, so
the access is performed once after the reset. No access ends while the core
is in reset, and no write is sent twice except one that the core performed
before the reset and that had not ended. The behaviour at the ports is given
in the Eland-RT interface document, section Resets.

A slot-table access is refused, with an error response and no change, unless
the tile's node sees its VDD_XB domain out of reset with its clamps open. The
slave then returns PSLVERR. Fallback selects and column-end registers can be
accessed in every power state. Node numbers, word layout and refusal rules are
given in the Eland-RT interface document, section Register map.

Column ends
-----------

Each column end has one incoming and one outgoing stream link and ``Q``
segments in each direction. The incoming link and incoming segments are
registered once before the end tile, and the end tile's segment outputs are
registered once before the slice port, so every column-end port is driven by or
feeds a register in the column-end unit.

The outgoing link has two requesters, the end tile's vertical output and a
turn-back copy of the registered incoming link, enabled by software. Each
requester has a 4-entry FIFO. A word that finds its FIFO full is dropped and
counted in a saturating 16-bit counter. A weighted round-robin arbiter with a
4-bit weight per requester grants one word a cycle, and the granted word is
registered before the port. The order of each requester's words is kept. The
arbitration rule, the drop rule and the latencies are given in the Eland-RT
interface document, section Column-end units. The north unit is node 8 on the
control chain. The south unit is node 9 and is served directly by the
configuration master.

Power sequencer
---------------

The sequencer holds the VDD_XB rail through a four-phase handshake with the
power manager. ``pwr_req`` rises and the manager answers with ``pwr_ack``
high once the rail is up. ``pwr_req`` falls and the manager answers with
``pwr_ack`` low once the rail is off. ``pwr_ack`` is asynchronous. It passes a
two-flop synchroniser that is never reset. A step timer spaces the controls 16
cycles apart.

Power-up is accepted only in OFF, where ``pwr_req`` and the synchronised
``pwr_ack`` are both low, or in POWERED, where the rail is up and the crossbar
is held in reset. From OFF it raises ``pwr_req`` and waits for ``pwr_ack``.
It then runs the XB clock with the XB reset asserted for 16 cycles, releases
the reset, and opens the clamps 16 cycles later. ON follows after 16 more
cycles. Power-down closes the clamps, asserts the XB reset 16 cycles
later, stops the XB clock after 16 more, lowers ``pwr_req`` after 16 more, and
reaches OFF only when ``pwr_ack`` is low again. A power-up requested while a
stale ``pwr_ack`` is still high is refused until OFF is reached. The states
and their codes are given in the Eland-RT interface document, section Power
sequencer.

Of the resets, only the power-on reset ``por_n`` clears the request register. A core
reset never changes ``pwr_req``, so it never removes the rail. While the core
reset is asserted the sequencer's outputs to the chain take their reset values
(XB reset asserted, clock off, clamps closed). When the reset ends, the
sequencer starts from the state that the pair (``pwr_req``, synchronised
``pwr_ack``) decodes to: (0, 0) OFF, (1, 1) POWERED, (1, 0) WAIT_UP and then
POWERED, (0, 1) WAIT_DOWN. A handshake that was in progress when the reset came
is therefore finished before any command is accepted, and the clamps stay
closed until software completes a power-up.

The ``pwr_req`` port is the OR of the request register and ``test_mode``.
While ``test_mode`` is 1 the port is held high, so a scan shift, which fills
the request register with test data, can never ask the power manager to remove
VDD_XB.

Clocks
------

============ ======== ====================== ============================
clock        port     period                 modes
============ ======== ====================== ============================
``clk``      ``clk``  0.943 ns (1.0604 GHz)  ``func``, ``func_xboff``
``clk``      ``clk``  10 ns                  ``shift``
``pclk``     ``pclk`` 10 ns, asynchronous    all
                      to ``clk``
============ ======== ====================== ============================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode. The only
paths between ``clk`` and ``pclk`` are those of the clock crossing, whose
request, acknowledge and core reset flag pass two-flop synchronisers and whose data are held
stable for at least one full cycle of the receiving clock before they are
sampled. Every path across the crossing, and every path from an asynchronous
input (``rst_n``, ``por_n``, ``presetn``, ``pwr_ack``) to its first flop, and
from ``rst_n`` through the asynchronous assertion of its ``pclk``
synchroniser to ``pready``'s register, is bounded by a maximum delay of 0.943 ns without clock latency and has no hold
check. ``slot_sync`` is timed to ``clk`` with an input delay of 472 ps, the
column-end figure, because it enters on the south edge beside the column-end
link.

The VDD_XB clock of each tile comes from one ``eland_clock_gate`` in the fence,
on VDD_XB like the registers that it clocks, enabled by the node's registered
``xb_clock_on``, with ``test_mode`` as its
test enable. Clock gates that synthesis infers for shared register enables
have ``scan_en`` as their test enable.

Resets
------

``rst_n`` resets the core domain, ``presetn`` the APB domain, and ``por_n``
the power request alone. All three are asynchronous and active low, and the
clocks run while they are low.

``rst_n`` and ``presetn`` each pass an asynchronous-clear synchroniser of two
DFFASRHQNx1 stages and then ordinary flops, ``rst_n`` one on ``clk`` for
the core, followed by five flops, and one on ``pclk`` for the APB slave,
followed by two, as is the one of ``presetn``. The synchroniser clears at
once on assertion and releases two edges after the input rises. The
ordinary flops that follow align the assertion to the clock as well, and
the three more on ``clk`` delay the core's entry into reset past one
``pclk`` period (see Configuration and readback). The first
of them can go metastable when the clear arrives between edges, and the second
gives it a cycle to settle. The reset that reaches the logic therefore changes
only on a clock edge, every reset net is an ordinary timed register-to-register
path, and every other flop of the design resets synchronously. ``por_n`` acts
on one register only, so it passes an ordinary two-flop synchroniser
(``eland_sync``), which aligns both its edges.

The six DFFASRHQNx1 stages of the three synchronisers are the only flops
outside the scan chains.
ASAP7 has no scan flop with an asynchronous reset, and a synchroniser rebuilt
from a scan flop would lose the asynchronous clear, which catches a reset
pulse of any length and timing and holds it until the release is
synchronised.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset alone
     - effect
   * - ``rst_n`` (at least 8 ``clk`` cycles)
     - Every chain node and the south logic are first reset at the 15th rising edge of ``clk`` after ``rst_n`` falls (the 16th if the synchroniser resolves late). The first cycle out of reset ends with the 17th edge after ``rst_n`` rises (the 18th if the synchroniser resolves late), the same cycle everywhere. Fallback selects and segment registers, column-end FIFOs, weights, turn-back enables and drop counters, and the slot counter are cleared. Every tile closes its clamps, asserts its XB reset and stops its XB clock, so every stream output is invalid with zero data. ``pwr_req`` keeps its value and the sequencer resumes from the handshake it finds. An APB access in flight or started during the reset is held with ``pready`` low and performed after the reset, except that one in flight can still end at the first rising edge of ``pclk`` after ``rst_n`` falls (the second if ``rst_n`` falls within the setup time of ``pready``'s register), before the core enters reset. No access ends while the core is in reset, so every write answered after the core entered reset is in effect after it, except a COMMAND that the sequencer refuses when it is performed again (interface, section Power sequencer).
   * - ``presetn`` (at least 4 ``pclk`` cycles)
     - The APB side of an access in flight ends, with ``pready`` rising at the first two ``pclk`` edges after ``presetn`` falls at the latest (the third if the synchroniser resolves late). A write whose request had already reached the core domain completes there. Core state is unchanged.
   * - ``por_n`` (at power-on, with ``rst_n`` and ``presetn``, at least 8 ``pclk`` cycles)
     - ``pwr_req`` is cleared. Nothing else changes.

No port accepts a transfer while the logic behind it is in reset. Words on the
stream inputs during a core reset are discarded, because the crossbar is held
in reset behind closed clamps. Words on the column-end inputs are neither
stored nor counted as drops. The segment registers are held at 0, so segment
inputs reach no output.

Modes and scan
--------------

======================= ===================================== ==========================================
mode                    state                                 held by case analysis
======================= ===================================== ==========================================
``func``                VDD_XB on, clamps open                ``scan_en`` 0, ``test_mode`` 0
``func_xboff``          VDD_XB off, clamps closed, XB clock   as ``func``, and in every tile the
                        stopped                               registered ``clamp_open`` and
                                                              ``xb_clock_on`` at 0
``shift``               scan shift at 100 MHz on both clocks  ``scan_en`` 1, ``test_mode`` 1
======================= ===================================== ==========================================

Scan is full. Flops are muxed scan flops (SDFHx1), whose QN output inverts the
data along a chain. No chain crosses a clock or power domain. Chains 0 to 3
run through all eight tiles from the south edge to the north edge, and tile
0's scan inputs are driven straight from ``scan_in[3:0]``, as in the RTL. The
south region's flops form chains 4 and 5, whose ports the RTL leaves open
(``scan_in``) or ties low (``scan_out``) until the layout stitches them.

======= ======== ========= ===========================================================
chain   clock    domain    route
======= ======== ========= ===========================================================
0, 1    ``clk``  VDD_XB    south edge, the fence of each tile from tile 0 to tile 7,
                           north edge
2, 3    ``clk``  VDD       south edge, the ring of each tile from tile 0 to tile 7,
                           the north unit, north edge
4       ``pclk`` VDD       the south region's ``pclk`` flops, in and out on the south
                           edge
5       ``clk``  VDD       the south region's ``clk`` flops, in and out on the south
                           edge
======= ======== ========= ===========================================================

Shift runs with VDD_XB on. Each VDD_XB chain leaves its fence through a clamp
whose enable is ``clamp_open`` or ``test_mode``, because the clamp control
register is itself on a chain and would cut the chain while shifting. The XB
clock gate's test enable is ``test_mode``, so the VDD_XB flops are clocked
during shift and capture. While ``test_mode`` is 1 the ``pwr_req`` port is
held high, and shifting starts only once ``pwr_ack`` is high. No chain ends on
the first stage of a synchroniser.

Power intent
------------

The UPF has two domains. ``PD_AON`` (VDD, VSS) holds the slice and each tile
except its fence. ``PD_XB`` (VDD_XB, VSS) is the fenced region of each tile,
with the crossbar, the slot tables and the clock buffers below the XB clock
gate. There is no switch cell, because VDD_XB is switched at the board
regulator, and no level shifter, because both rails are nominally 0.7 V.

Isolation is done by the RTL clamps. The UPF states the isolation strategy
for every output of ``PD_XB`` (clamp value 0, control ``clamp_open`` active
low, located in ``PD_AON``) and names the ``eland_iso_clamp`` instances that
implement it, so no tool inserts cells. With the rail off, a tile shows
invalid streams with zero data and reads back zeros. Signals into ``PD_XB``
need no cell.

Tile floorplan and clocking
---------------------------

The tile core is square and sized for 52% utilisation. The VDD_XB fence is a
central square that also holds the XB clock gate. An always-on ring
surrounds it and holds the clamps, the fallback muxes and segment registers
and the chain node.
Fence and ring are sized separately from the synthesised VDD_XB and VDD cell
areas, each at 52%, so that neither crowds the other once repair adds cells.
The derivation is under Sizes and margins.

The input and output port registers sit at the fence edge on the side of
their pins, and each clamp sits in the ring between its output register and
its pin. Fallback wiring crosses the fence on M4 to M6. The fence has its own
M1 and M2 rails and M5 and M6 straps on VDD_XB and VSS, and the ring has its
own on VDD and VSS. No VDD strap runs over the fence. The tile's power pins
are its M6 straps of VDD, VDD_XB and VSS, and it routes signals on M1 to M6.

=============== ====== =========================================================
edge            layer  pins
=============== ====== =========================================================
west, east      M4     stream and segment ports of that side, each bus together
north           M5     ``n_*``, ``chain_out_*``, ``resp_in_*``, ``scan_out``
south           M5     ``s_*``, ``chain_in_*``, ``resp_out_*``, ``scan_in``,
                       ``tile_id``, ``scan_en``, ``test_mode``, ``clk`` at the
                       middle
=============== ====== =========================================================

The north and south pin orders mirror each other exactly. Bit i of a north pin
lies at the same x as bit i of the south pin that it meets in the tile above
or below, as the Eland-RT interface document lists in its section Tile ports.
Every tile-to-tile bus then runs straight across the channel, all bits along
one trajectory and with the same length, which is the bundled routing of links
with matched pin orders at both ends described in "Process variation
tolerance in networks-on-chip", section 3.5.

The tile clock tree starts at the ``clk`` pin in the middle of the south edge.
It has at most 250 ps of insertion from the pin to any flop and at most 50 ps
of skew inside the tile at the slow corner, the tile's share of the slice's
budget under Clock insertion and skew; run T9 reaches 201 ps with derates. A root buffer at the pin drives
the XB clock gate, in the fence's bottom row above the pin, and two trunk
buffers at the ring's bottom corners. Each trunk drives one branch root for
registers and one for clock gates in each eighth of the ring on its side, and
the XB gate drives the fence's two branch roots. The tree builder builds the
18 branches below those roots, and each branch is then delayed in steps of
one BUFx2 to the latest branch's mean. Every clock cell is SLVT, and the XB
gate and the cloned clock gates are ICGx5. Every clock buffer below the XB
gate is placed in the fence and belongs to ``PD_XB``.

The latest branch is the fence's 1,624 registers behind the XB gate. With
LVT buffers and the wrapper's ICGx1 as the XB gate it reached a mean of
233 ps at placement (run T7); SLVT buffers and an ICGx5 gate bring it to
184 ps (run T9), so every other branch needs fewer delay steps too.

Slice floorplan and clocking
----------------------------

The slice stacks the eight tiles in one column, all in orientation R0, with
horizontal channels of about 4 um between them and side channels of about
6 um on the west and east edges. The tile pitch is rounded up so that every
tile pin lands on a slice routing track, and each north pin of tile k meets
the matching south pin of tile k+1 in a straight M5 wire. The south region
holds the shared logic and the clock entry, and the north region holds the
north column-end unit. Both are as wide as the slice and as tall as their
synthesised cell area needs at 50%, and at least 8 um.

Block-column ports are placed on the long edges at the height of the tile pin
that they feed, each with one buffer in the side channel. Column-end ports lie
on the north and south edges above and below the matching pins of the end
tile. ``pclk``, APB, the power handshake, the resets, ``slot_sync``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out[5:4]`` are on the south edge.
``scan_out[3:0]`` is on the north edge, where chains 0 to 3 end. The slice
routes signals up to M7 and keeps M8 and M9 for power.

``clk`` enters at the south end of the west edge. The slice clock is a
balanced binary trunk, not a spine. Its buffers stand on one vertical line in
the west side channel, in the middle of the gap between two M7 straps that
lies nearest the channel's middle. With ``y(k)`` the height of tile k's clock
pin and ``p`` the tile pitch, a root buffer at the column's foot drives a
riser with one repeater to the middle at ``y(3) + p/2``. The middle drives
the quad splits at ``y(1) + p/2`` and ``y(5) + p/2``, each quad drives two
pair splits at ``y(2j) + p/2``, and each pair split drives the clock pins of
the tiles above and below it, ``p/2`` along the line and across the
horizontal channel under each tile. Every tile pin is thus reached through
the same five buffers over the same length of wire. All trunk buffers are
BUFx12f in SLVT, for the reasons given in section Clock insertion and skew.

The trunk routes with the other nets. Along the west side channel M3 and M5
are all but closed to the global router, so that the trunk's nets take M7
there. Routing the trunk first and holding it as special wiring while the
signals route gave 26 ps of spread at the tile pins in one trial and left
violations against its temporary obstructions, so it is not used yet
(slice trunk run record).

The trunk was first placed over the tiles, with its buffers in the horizontal
channels. The router took each trunk net up a side channel all the same, with
about 40 um of M6 at each end, and the tile pins then spread by 96 ps.

The branches to the two end regions are balanced to the tile flops, not to
the tile pins. Each taps the pair split next to it through a BUFx4 and
passes a delay line of BUFx2 steps to its region's tree. The clock tree
stage sets each line so that the mean arrival at its region's registers
equals the mean arrival at the tile pins plus the middle of the tile's
pin-to-register insertion. That insertion is read in every run from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge) of
the tile's SS Liberty view, so the lines follow the tile.
``pclk`` has a local tree in the south region.

The slice power grid has M8 horizontal and M9 vertical straps fed at the
bumps, and M7 straps over the column that carry all three supplies and drop
onto the tiles' M6 power pins and onto the end regions' grids.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix found after hand-off
can be made in the metal and via layers alone. Spares stand in islands of a
fixed mix, chosen for the fixes that a late change of control or datapath
logic needs:

============ ============ ======= ================================================
cell         kit master   count   typical use
============ ============ ======= ================================================
inverter     ``INVx2``    2       a polarity change, or both sides of a flop
buffer       ``BUFx2``    2       a broken load, a hold fix
NAND, NOR    ``NAND2x1``,  2 each  a term added to or removed from a condition
             ``NOR2x1``
AND, OR      ``AND2x2``,  1 each  the same without an inversion
             ``OR2x2``
AOI, OAI     ``AOI21x1``, 1 each  a term added to an and-or form in one level
             ``OAI21x1``
XOR          ``XOR2x1``   1       a compare bit, a conditional inversion
scan flop    ``SDFHx1``   1       a new state bit or a retimed term
tie high     ``TIEHIx1``  1       a constant 1
tie low      ``TIELOx1``  2       tie the island's inputs, and serve as a constant 0
============ ============ ======= ================================================

An island is 17 cells and 1.691 um2, 6.264 um of row in two rows. Islands in
the slice's side channels have no flop (16 cells, 1.327 um2), because the
channels hold port buffers and no register.

Every input of a spare is tied low, the two TIELO cells of the island taking
14 and 13 inputs. Outputs are left open. Gates, tie cells and tie nets are
dont_touch, so repair, resizing, the threshold swaps and the routed ECO
stages leave them, and each is put on its supply when it is created,
because global_connect skips dont_touch cells. The flop is clocked from the
island's clock net and is not dont_touch, because the tree builder stops on
a dont_touch flop. It becomes a sink of its branch and is balanced with the
registers around it, so a change that takes it needs no clock wiring. Its
D, SE and SI are tied low, and it is left off the scan chains. A flop taken
by a change is therefore not scan-tested.

Islands are placed after global placement on a regular pitch, and detailed
placement sets their cells down next to the island's point.

=================== =================================== ======== ===========================
level, domain       placement                           islands  clock of the flop
=================== =================================== ======== ===========================
tile, fence         3 x 3 grid, pitch a third of the    9        XB gated clock
(VDD_XB)            fence side (about 17.3 um)
tile, ring (VDD)    three a side on a rectangle         12       ``clk``
                    halfway across the ring (about
                    21.6 um apart)
slice, end regions  four across the middle of each      8        ``clk``; every other
(VDD)               region, pitch a quarter of the               south island ``pclk``
                    slice width (about 26 um)
slice, side         one beside the middle of each       16       no flop
channels (VDD)      tile in each channel (84.1 um
                    pitch)
=================== =================================== ======== ===========================

The share is 35.5 um2 in the tile, about 1.1% of its own cell area (1.1% of
the fence group, 1.2% of the ring), and 34.8 um2 in the slice, about 1.5%.
The tile's sizing pass measures its cell area with the spares placed, so the
tile keeps its 52% start utilisation with the spares counted. That sets the
tile's count: with 16 islands in the fence and 16 in the ring (1.75%), or 12
and 12, the outline at 52% grows past the specification's 6,450 um2, while 9
and 12 keep it inside. The largest distance from a register to the nearest
island of its own domain is reported by the placement stage of each level
(``3_place_spares.rpt``):

=========================== ======= ========= ========================================= =====
level, domain               islands area um2  farthest register from its nearest island run
=========================== ======= ========= ========================================= =====
tile, fence (VDD_XB)        9       15.2      17.05 um (a crossbar output data bit)     T9
tile, ring (VDD)            12      20.3      16.80 um (a fallback segment register)    T9
slice (VDD)                 24      34.8      21.82 um (a north column-end FIFO bit)    S8
tile, fence, grade 2        9       15.2      17.20 um (a crossbar input data bit)      T13
tile, ring, grade 2         12      20.3      17.40 um (a chain request data register)  T13
slice, grade 2              24      34.8      21.34 um (a north column-end FIFO bit)    S10
=========================== ======= ========= ========================================= =====

Grade 2 places the same islands by the same rules on its own outlines.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is made on a copy of the released routed database, by scripted
stages that restart like the others:

#. The change is given as an RTL patch and a netlist patch. The netlist
   patch names each new gate by function and gives the nets on its inputs
   and the pins that its output takes over. The RTL patch is applied to a
   copy of the RTL, which is synthesised with the level's settings.
#. Each new gate is mapped to the nearest free spare of its function and of
   the domain of the loads it drives, measured from the centre of its pins.
   A new flop names its clock by a register's clock pin and takes only a
   spare flop whose clock comes from the same port, so a ``clk`` bit in the
   south region never takes a ``pclk`` spare. A gate in the ring must take no
   input straight from a fence cell, because that signal floats while VDD_XB
   is off, and the stage stops on one. A change between a fence output and
   its clamp is therefore refused, and one after a clamp must keep the
   clamp's value while VDD_XB is off. The spare's inputs leave the tie nets,
   its output takes the named pins, and it stays dont_touch.
#. The touched nets (the new gates' nets, the nets they leave or join, and
   the tie nets of the spares taken) lose their wires and are routed again
   on the level's signal layers, from M2 up. The detailed router, given the
   whole routed database, rips up and reroutes nets that the change never
   touched, the clock nets among them, so the touched nets are routed in a
   scratch database read from the edited DEF, in which every other signal
   net is held as fixed special wiring. Their new wiring is then copied into
   the edited database, whose other wires are never rewritten. The router
   does not check every rule (M2 and M3 corner spacing among them) between a
   new wire and a held one, so its rule check then runs on the box of the
   touched pins in the spliced database. A marker there that the released
   database lacks becomes a blockage in the scratch, and the touched nets
   are routed again, in three rounds at most. No cell is placed, moved,
   resized or removed, and fill is kept.
#. The splice step checks the change's footprint on M1. A touched net may
   have M1 only in the bottom pads of its V1 vias, each on an M1 shape of a
   pin that the net connects, and the step fails on an M1 wire or on a pad
   off every pin (``make eco-footprint-case`` adds an M1 wire and must see it
   fail). A VIA12 pad is 18 x 22 nm and the kit's pins are 18 nm wide, so a
   pad that lands on a horizontal part of a pin overhangs it by 2 nm at
   each side, and the M1 mask then changes at that pad. The step counts
   those pads.
#. The stage extracts the new wiring and times the change at SS and FF in
   every functional mode, then writes the database, DEF, netlist and GDS.
#. Sign-off runs in a variant configuration of the level. Its ``[frozen]``
   table holds the base layers (every cell with its master, place and
   orientation, fill too) and M1 to the released database, and its equiv and
   rtl checks compare against the patched RTL and its synthesis. Sign-off
   reads a V1 via's bottom pad as M1 wiring, so its M1 item names every
   touched net that has a new V1 via, even where the pad lies inside the
   pin. Those names are not excepted, since a pad that overhangs its pin
   does change the M1 mask. A change that keeps M1 exactly would need V1
   vias already in the base layout on the spares' pins, and the touched
   nets' other pins kept on their old access points. This flow has neither.

A patch whose gate has no free spare of its function in its domain within
reach stops the stage, and the change must then go through a new placement.

A spare flop taken by a change stays off the scan chains, and the stage does
not stitch it, so the new state bit is not scan-tested. The change's own
sign-off runs the checks that a metal change can break: frozen base layers,
goals, equiv and rtl against the patched RTL, routing, lvs, drc, parasitics,
corners, slack and electrical. It runs with ``--only``, so its verdict is
partial, and the bench, written from this specification, does not judge a
change of function until the specification and the bench follow it.

Sizes and margins
-----------------

Tile size and the fence/ring split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile is sized from the cell area measured at the start of placement. A
sizing pass runs the floorplan, power grid, scan swap, port buffering and
global placement once on an outline estimated from the netlist, and reads
the cell area there (``make tile-place`` runs it ahead of the floorplan).
Global placement already removes and resizes some of synthesis's buffers, so
this area is about 4% below the netlist's estimate, which left the first
floorplans at 48.7%. ``A`` is the total cell area and ``A_X`` the area of the
fence group (crossbar, slot tables, the XB clock gate and the buffers that
join them). The fence is kept apart from the ring by a gap ``g`` of two rows
(0.54 um) on every side, which separates their rails and wells and holds no
cells. At a utilisation ``u = 0.52``:

* fence side ``f = sqrt(A_X / u)``
* gap area ``G = (f + 2g)^2 - f^2``
* core side ``s = sqrt(A / u + G / 2)``
* ring width ``w = (s - f) / 2``, the gap included

Half of the gap is added to the core, which puts the core (counted with the
gap) a little under 52% and the ring a little over, each within a point.
Each side is rounded to two sites (0.108 um) across and two rows (0.54 um)
up, and the die adds four rows (1.08 um) on every side of the core. The
fence is centred to the site across and to an even number of rows up, so
that its edge rails are VSS, which the ring shares. With an odd number the
fence's edge rails are VDD_XB on the row boundary that the ring's VDD rail
takes, the power grid drops their vias, and the fence's first and last rows
are cut off VDD_XB (grade 2's run T10). The specification bounds the tile's die at 6,150 to 6,450 um2.

================================================ ============ ======================== ==========
quantity                                         symbol       value                    source
================================================ ============ ======================== ==========
fallback segments per tile                       ``SEGMENTS`` 256                      ac3a4bd
synthesised cells of the tile                                 21,860                   ac3a4bd
cell area at the start of placement, spares in   ``A``        3,135.4                  T9
fence group cell area, spares in (um2)           ``A_X``      1,407.6                  T9
fence (um)                                       ``f``        52.056 x 51.840          T9
core (um)                                        ``s``        77.976 x 77.760          T9
die (um)                                                      80.136 x 79.920          T9
die area (um2)                                                6,404.5                  T9
ring width, gap included (um)                    ``w``        12.960                   T9
start utilisation, core / fence / ring                        51.7% / 52.2% / 53.2%    T9
================================================ ============ ======================== ==========

Channels
~~~~~~~~

The horizontal channels carry the tile-to-tile buses as straight M5 wires,
which need no routing room beyond the channel's own length. About 4 um leaves
about ten rows between the row halos of the two tiles, which hold the hold
buffers of the boundary paths. The side channels hold one buffer per
block-column port bit, at the height of its pin, and the west one holds the
clock trunk. A tile side has 390 stream
bits and ``2Q`` segment bits (518 at ``Q = 64``) over about 80 um, and where a bus
is packed on consecutive M4 tracks (48 nm apart) about six pins share one row,
so up to six buffers sit side by side, at most 2.3 um. About 6 um holds them
with the row halo and their M5 hook-ups. Both stay well inside the 10 um limit
on a plain channel, and the floorplan check holds every channel to it.

The slice placement of run S1 has the following outline and channels, as
``make channel-check`` measured them at commit febdae5.

=========================================== =====================
item                                        value
=========================================== =====================
slice outline                               94.536 x 710.910 um
horizontal channels, between tiles          4.128 um
side channels, west and east                6.336 um
=========================================== =====================

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The tile is closed on its own against port budgets, so the slice can be timed
with its abstract. For every path between two registers in different tiles, or
between a tile and a column-end unit or the south region, the two halves add
up to the period less the setup uncertainty and a skew budget of 50 ps between
the two registers: ``943 - 28 - 50 = 865`` ps. The skew budget covers the trunk
mismatch between two tile clock pins (30 ps) and 20 ps of further spread
between the two ends' trees. Budgets count from the mean clock arrival at the
tile's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - tile ports
     - input delay
     - output delay
     - inside, in
     - inside, out
   * - ``n_*``, ``s_*``
     - 480 ps
     - 485 ps
     - 435 ps
     - 430 ps
   * - ``chain_in_*``, ``chain_out_*``, ``resp_*``, ``tile_id``
     - 480 ps
     - 485 ps
     - 435 ps
     - 430 ps
   * - ``w_*``, ``e_*``
     - 450 ps
     - 450 ps
     - 465 ps
     - 465 ps

The inside figures are ``943 - 28`` less the port delay. A tile output half of
430 ps and the next tile's input half of 435 ps add to 865 ps. The same split
binds the end regions. A south or north register that drives tile 0's or tile
7's ``s_in_*``, ``n_in_*``, segments or ``chain_in_*`` must reach the tile pin
within 430 ps of the mean arrival, and one that captures from the tile must
accept 435 ps from the tile pin to its setup.

The west and east ports face the slice's block-column ports, whose budget is
377 ps. That leaves ``943 - 28 - 377 = 538`` ps from the slice port to the
capturing register, of which the tile takes 465 ps, so the side-channel buffer
and its wires may take 73 ps. A tile whose clock arrives earlier than the
slice's mean arrival loses that difference from the 73 ps, at most the trunk
mismatch of 30 ps. Outputs split the same way.

In ``shift`` the scan ports take the ``n_*`` figures against the 10 ns period.
``scan_en`` and ``test_mode`` are held by case analysis. Minimum delays are 0
at every tile port. Hold across a tile boundary is closed at the slice, where
the tiles' Liberty views give the real clock-to-output and hold arcs and the
horizontal channels have rows for hold buffers, and the flat timing confirms
it.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing (``make flat-timing``) times every ``clk`` flop at its late
arrival with the 5% late derate. With ``A`` the trunk's arrival at a tile
pin and ``T`` the tile's pin-to-register insertion, both at SS without
derate, the flat insertion and skew are

    insertion = 1.05 (A_max + T_max)

    skew = 1.05 (A_max - A_min + T_max - T_min)

as long as the end regions' registers arrive inside the tiles' span, which
their delay lines aim at (their own spread is 9 to 11 ps). The budgets aim
at 565 ps and 80 ps, so that the limits keep 30 ps and 20 ps of margin.

=========================================== ======= ======= ===========================================
item                                        limit   aim     split, SS without derate
=========================================== ======= ======= ===========================================
insertion, ``clk`` entry to any flop        595 ps  565 ps  trunk 240 ps, tile 250 ps, derate 25 ps,
                                                            margin 50 ps
skew, any two ``clk`` flops of the slice    100 ps  80 ps   trunk mismatch 20 ps, inside a tile 50 ps,
                                                            end regions 6 ps, derate 4 ps
=========================================== ======= ======= ===========================================

The margin covers the difference between the tile's view and its layout and
the repair that follows the tree. The end regions' 6 ps is the part of a
region's spread that may stand outside the tile's span when the delay line
is one step off.

The trunk is sized from one repeated M7 segment, built as a chain of buffers
on an open M7 track between two straps, over M2 as full as in the side
channel, and extracted with the kit's rules (``make trunk-segment``). A
stage's delay per 100 um at SS is:

============= ============== ============== ============== ============== ==============
buffer        open, 100 um   open, 150 um   open, 200 um   split, 150 um  dense, 150 um
============= ============== ============== ============== ============== ==============
BUFx8 LVT     42.1           36.1           34.5           44.7           68.1
BUFx8 SLVT    35.8           31.0           29.7           37.6           58.7
BUFx12f LVT   32.3           28.8           28.2           34.4           54.0
BUFx12f SLVT  27.8           25.1           24.8           29.7           47.8
BUFx16f LVT   34.8           30.7           29.7           35.4           55.4
BUFx16f SLVT  30.3           26.9           26.2           30.8           49.0
BUFx24 LVT    40.2           34.3           32.7           38.5           59.2
BUFx24 SLVT   35.3           30.3           28.9           33.7           52.4
============= ============== ============== ============== ============== ==============

A split stage drives a second branch of the same length, and a dense one has
a wire on the next track at each side, as the trunk of run S5 had. The open
M7 track extracts to 12.5 ohm/um and 0.085 fF/um. The platform's M7 figure
of 0.147 fF/um, which the flow used for clock wires, gives 33 ps per 100 um
at 150 um for the best buffer, a third more than the extraction, so the
clock tree stage now estimates clock wires with the open track's figures.

BUFx12f in SLVT is the fastest buffer at every span and in every context,
because the four sizes have the same input capacitance (2.34 fF) and the
smallest has the least intrinsic delay. The delay per length falls until
about 150 um and is flat to 250 um, while the slew grows from 49 ps at 150 um
to 105 ps at 250 um, so a straight span is kept at 150 to 180 um. That gives
the riser of 309 um one repeater, and lets the middle drive the quads 2p
(172 um) away with no repeater. SLVT saves 12% on every stage against LVT.
The slice's own clock takes 122 SLVT cells (trunk, taps, delay lines and the
end regions' trees), 0.06% of the slice's 221,000 cells, so the 25% share
is left to the tiles' clock trees.

The run record Slice clock trunk from measured segments gives the stages at
SS with the open-track estimate and after routing the trunk alone on the
kit's extraction:

================ ======= ============== ================ =================
stage            span    input at, est. input at, routed tile pins, routed
================ ======= ============== ================ =================
root             154 um  4 ps           4 ps
riser repeater   154 um  41 ps          41 ps
middle           2x 172  78 ps          87 ps
quad             2x 86   124 ps         141 to 147 ps
pair             2x 87   158 ps         178 to 199 ps
tile pins                206 to 206 ps  210 to 236 ps    26 ps apart
================ ======= ============== ================ =================

Routed with the signals in run S6, the trunk reached the tile pins at 306
to 337 ps at SS on the full extraction, 31 ps apart, against 210 to 236 ps
when it was routed alone: the coupling to its neighbours on M7 stays. The
end regions, set at the clock stage, came 53 ps (south) and 20 ps (north)
after the tiles' registers, and the ECO sets their delay lines again on the
extraction. Flat timing of run S6 then gave 568.4 ps of insertion at SS and
64.0 ps of skew at SS and 53.4 ps at FF, within the limits and 3 ps over
the 565 ps aim, with a trunk mismatch of 32 ps against the 20 ps share.
Run S7, rebuilt from the floorplan on the grid of the section Static IR drop,
gives 570.6 ps of insertion at SS and 67.7 ps of skew at SS and 56.5 ps at
FF, with a trunk mismatch of 34.7 ps at SS and 30.7 ps at FF, over the 20 ps
share. The slice's ECO therefore balances the trunk in its first round by
swapping the threshold voltage of the quad and pair splits, which took the
spread at the tile pins from 24.1 to 7.5 ps on the ECO's extraction in run
S8 (the upper quad and pair 3 to LVT). Flat timing of run S8 on the tile of
run T9 gives 554.3 ps of insertion at SS, 53.7 ps of skew at SS and 51.2 ps
at FF, and a trunk mismatch of 7.8 ps at SS and 16.5 ps at FF, within the
share.

The slice sees the tile's insertion as the clock tree path of the tile's
Liberty view, from the ``clk`` pin to the earliest and the latest register.
The view is written from the routed tile with its extracted wires read into
the timer, and with the slews that the slice's drivers give at the tile pins
(24 ps on ``clk`` at SS). Extraction alone does not annotate the timer, so
the views of run S5 carried no wire delay and gave 142 to 188 ps at SS where
the extracted tile gives 193 to 265 ps (run T7). The slice derates the
view's clock-to-output arcs but neither its checks nor its clock tree path.
The clock-to-output arcs are therefore nominal, while the clock tree path and
the setup and hold arcs carry the tile's 5% derates. write_timing_model
leaves out derates, so these values are taken from the timer. Flat timing
holds each view against the tile's netlist and SPEF at SS, TT and FF
(``make tile-view-check``) and fails when the clock tree path or any setup,
hold or clock-to-output arc differs by more than 5 ps.

The views are written for one clock slew at the ``clk`` pin, while the
trunk gives the tile pins 37 to 80 ps at grade 2 (run S14). Hold into tile
0, whose pin sees the slowest edge, therefore read up to 6.9 ps worse in
flat timing than in the slice's session with the views at FF in run S14
(``scan_in[2]``: -3.1 ps flat, +3.8 ps with the views). The slice ECO
therefore gives every path that ends at a tile pin an allowance on top of
its 5 ps hold target, 7 ps at grade 2. At grade 1 flat timing read hold into
the tiles better than the views (run S13), and the allowance is 0. The
rerouting that follows the hold buffers took up to 3.2 ps from their paths
in S14, so an ECO round runs while any hold path is more than 3 ps short of
its target.

Static IR drop
~~~~~~~~~~~~~~

The requirement allows 3% on each rail at 1.25 times the peak load. Static
drop scales with current, so the allowance at peak load is ``3 / 1.25 =
2.4`` %. The drops of the two levels add along the path from a bump to a cell,
so the allowance is shared.

============================================ ======= ================================================
level                                        drop    reason
============================================ ======= ================================================
tile, each rail, at peak load                0.6%    short, dense grid from the M6 pins to the rails
slice, each rail, at peak load               1.8%    the thin M9 and M8 straps and the via stacks
                                                     down to the tiles carry every tile's current
============================================ ======= ================================================

The sign-off IR analysis runs at the power of each bench's workload run, which
is the peak load: every crossbar output valid every cycle with random data,
and every fallback segment toggling every cycle. The slice's own cells count
over the run's measured window of 2,000 cycles, and each tile counts with the
power of its own bench's workload run. The limits above are therefore held
directly against the workload's power.

The power figures are those of sign-off's power check on the database of run
S5 with the tile of run T8. At the workload the slice draws 156.6 mW, of which
17.7 mW are each tile's and 15.0 mW its own cells'. Sign-off charges each
tile's whole power to every supply net of the tile, while the tile's own
analysis finds 9.3 mW on VDD and 8.4 mW on VDD_XB, so the grid is sized for
nearly twice the real current of those two rails. The slice's 1.8% is 12.6 mV
at 0.7 V, and a tile fed from one bump at 25.3 mA may therefore see at most
0.50 ohm from the bump to its M6 pins.

========= ========= ====== ========= =========
rail      current   bumps  per bump  per tile
========= ========= ====== ========= =========
VDD       224 mA    9      24.9 mA   25.3 mA
VDD_XB    202 mA    8      25.3 mA   25.3 mA
VSS       224 mA    17     13.2 mA   25.3 mA
========= ========= ====== ========= =========

The kit gives M7, M8 and M9 0.401 ohm a square, V6 and V7 8.2 ohm a cut and
V8 6.3 ohm. A net that holds a fraction f of a layer's width sees 0.401 / f
ohm a square along its straps, and between two layers of one direction the
fractions add. The grid of run S5 gave each net 1.6 um of M9 every 12 um and
0.544 um of M7 every 4.8 um, 1.63 ohm a square along the column, and fed each
bump at one point.

The worst path is that of the top tile on VDD_XB. No VDD_XB bump lies under
it, so its current comes from the pads of the last VDD_XB row, which lie under
the fence of the tile below, and crosses about 37 um to its first VDD_XB pin
on the slice's straps alone, across the 90 um of the column. On the old grid
that band alone was ``1.63 x 37 / 90 = 0.67`` ohm, 17 mV at 25.3 mA. To
leave it 1% (7 mV) beside the 0.8% that a tile under its pads sees, VDD_XB
needs at most 0.28 ohm there, or 0.67 ohm a square, which takes fractions of
M7 and M9 that add to 0.60. VDD and VSS are worst in the end regions, which
are fed sideways on M8 from pads up to 60 um away.

======= ======== =================== ============= ============= =============
layer   strap    set                 VDD_XB        VDD           VSS
======= ======== =================== ============= ============= =============
M7      0.544 um 10 straps in 8 um   4, f = 0.27   3, f = 0.20   3, f = 0.20
M8, M9  1.84 um  7 straps in 20 um   4, f = 0.37   2, f = 0.18   1, f = 0.09
======= ======== =================== ============= ============= =============

VDD_XB then has 0.63 ohm a square along the column, and the band to the top
tile costs 0.26 ohm (6.5 mV). The first grid gave VDD_XB five of the ten M7
straps and VDD two; VDD then read 1.84% at the tiles between two VDD pad
rows against 1.60% for VDD_XB (run S6), and the set now gives VDD a third.
M7 straps are the widest that the layer allows,
0.256 um apart, so every gap keeps one signal track. The M7 set starts at the
west edge of the tiles. The west side channel keeps three M7 straps, one of
each supply 1.6 um apart, because the clock trunk routes in their gaps at
least 0.288 um from any strap. M8 and M9 straps stay below the deck's 2 um
and are 1.017 um apart against its 1 um. The set of 20 um divides the bump
pitch, with the VSS strap on every bump row and column, so every pad covers
the same straps of its net: four of VDD_XB, two of VDD and one of VSS. Via
arrays are 4 x 7 cuts of V6 on each tile pin that an M7 strap crosses (340 a
tile on VDD_XB, all over the fence, 170 on VDD and 450 on VSS), 24 x 7 of V7
and 16 x 16 of V8, together under 0.1 mV on any path.

Below M7 the end regions and the side channels have the kit's M5 and M6
straps, M5 in pairs 0.12 um wide and M6 in pairs 0.288 um wide. At the
stock 5.4 um the M5 pairs, their via stacks and the rails held about a third
of the drop in the end regions, so M5 pairs repeat every 2.7 um, one of them
in the middle of the west side channel, by the clock trunk's buffers, whose
current had run along 4 um of the 18 nm cell rails. The port buffers stand
in a column beside each tile, so each side channel has one more M5 strap
0.1 um from the tile's halo, of the net that the nearest periodic strap does
not carry. Where a periodic pair already lies within 0.5 um of the halo, as
in the east channel of the 92.808 um outline (run S8), that pair serves and
no strap is added. The tiles' macro grid keeps the core grid 0.5 um from a tile at
its sides and 0.3 um below and above it, so that the M5 straps reach the rail
of the row next to the tile. No cell of the end regions draws from VDD_XB,
so the four M8 straps of VDD_XB that lie wholly in the end regions are VSS
straps, with vias to the VSS straps of M7 and M9 that cross them. Every
offset follows from the outline (the M8 and M9 sets from the bump array, the
M7 set and the M5 straps from the tiles' edges), so the grid needs no change
when the slice gets shorter, though its drop must be measured again.

============ =========== ============== =========== ==================
rail         run S5      S5 grid, pads  run S5-IR   S5-IR, worst tile
============ =========== ============== =========== ==================
VDD          5.53%       2.84%          1.78%       1.68% (tile 6)
VDD_XB       9.21%       4.96%          1.76%       1.76% (tile 7)
VSS          3.43%       1.60%          1.76%       1.31% (tile 0)
============ =========== ============== =========== ==================

Run S5 fed each bump at one point. The second column keeps its grid but
feeds the pads (Bump map) and counts the slice's power over the window and
the tile of run T7, and was computed by OpenROAD's ``analyze_power_grid`` in
a session of its own. Run S5-IR rebuilt the grid of the S5 database with the
script of this section, and its figures are sign-off's with the tile of run
T8. Its worst VDD and VSS points are flops of the column-end units, where no
tile's drop adds.

Run S5-IR's worst tile figures, with the tile's own added, reached at most
2.66% at 1.25 times (VDD_XB). The tile
bench prints its workload window, and the tile's power over it is 18.25 mW
against 17.70 mW over the whole run (run T8).

Run S6, on the shorter outline of the T8 tile and with the ECO's hold
buffers, read VDD_XB 1.60% at tile 7, but VDD 2.13% and VSS 5.15%. The M5
straps of the south region stopped 0.5 um short of tile 0 and missed the
rail of the row next to it, whose cells drew their current along the M1 and
M2 rails from the side channels (5.15% on VSS). Outside that row, the
south region's west end (VDD, 55 um from its only VDD pad), the north
region's east end (VSS) and the port buffers beside tile 0 in both side
channels reached 1.9 to 2.1%, and VDD reached 1.84% over the tiles. The grid
of this section fixes each of these (runs S6-IR and S7, recorded in the run
records). Run S8, the slice of release 1.1 with its spare cells, on the tile
of run T9, reads:

=========== ======== ========================================= ==================
rail        run S8   worst point                               worst tile
=========== ======== ========================================= ==================
VDD         1.71%    south region, 15.0 um from the west edge  1.57% (tile 6)
VDD_XB      1.59%    tile 7                                    1.59% (tile 7)
VSS         1.68%    south region, 83.1 um from the west edge  1.44% (tile 0)
=========== ======== ========================================= ==================

The worst tile figures are read from sign-off's voltage files of run S8 at
each tile's supply pins. At a tile the slice's drop adds to the tile's own
(run T9):

=========== ============= ================== ====== ==================
rail        tile (T9)     slice at the tile  sum    at 1.25 times
=========== ============= ================== ====== ==================
VDD         0.57%         1.57%              2.14%  2.68%
VDD_XB      0.38%         1.59%              1.97%  2.46%
VSS         0.41%         1.44%              1.85%  2.32%
=========== ============= ================== ====== ==================

The slice's own cells reach 1.71% on VDD and 1.68% on VSS, 2.14% and
2.10% at 1.25 times, so each rail stays within 3%.

SLVT share
~~~~~~~~~~

At most 25% of the cells may be SLVT, counted for the whole slice with each
tile counted eight times. The tiles make up about 95% of the cells, so the tile
keeps its own share at 25% or less, and the slice's own cells do the same,
which guarantees the total. Fill, tap and decap cells are not counted.

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

=================== ======================= ====== ===================================================
ports               driving cell            load   reason
=================== ======================= ====== ===================================================
slice ports         ``BUFx4_ASAP7_75t_R``   5 fF   the device's neighbour block drives and loads each
                                                   port through a few um of wire
tile ports          ``BUFx2_ASAP7_75t_R``   3 fF   the partner is the next tile's port buffer across
                                                   a 4 um channel (0.7 fF of wire and 0.5 fF of pin),
                                                   or a side-channel buffer within 6 um
=================== ======================= ====== ===================================================

Every switching port of both levels has a buffer of its own.

Bump map
~~~~~~~~

Bumps sit on a 40 um array over the whole slice outline. For an outline W by
H um there are ``floor(W / 40)`` columns and ``floor(H / 40)`` rows, centred on
the outline, so every bump centre is at least 20 um inside the edge. Column i
counts from the west and row j from the south, both from 0.

====================================== ==========
bump (i, j)                            supply
====================================== ==========
``i + j`` even                         VSS
``(i - j) mod 4 = 1`` (mod in 0 to 3)  VDD
``(i - j) mod 4 = 3``                  VDD_XB
====================================== ==========

Every other bump is VSS, and VDD and VDD_XB alternate along every row and
column. Each bump is a round pad 20 um across, centred on its site, which
leaves 20 um between neighbouring pads. The bump map is a delivered file
(``views/eland_rt_bumps.csv``, written by ``scripts/bump_map.py``) that gives
each bump's column, row, centre, supply and pad size.

The IR analysis feeds each bump over its pad. On every M9 strap of the bump's
net that passes under the pad, the feed points are squares as wide as the
strap, side by side along it from the bump's row outwards, as many as lie
wholly inside the pad. With the grid of the section Static IR drop a pad has
24 such points on VDD_XB, 14 on VDD and 9 on VSS. The generator writes them
one line a bump, and the sign-off configuration carries them as written.

Grade 2 (1.20 GHz)
------------------

Grade 2 is the same slice closed at 1.20 GHz at the slow corner (SS, 0.63 V,
100 C), with the function, ports, modes, power intent and spare cells of
grade 1. It is built from the same RTL and scripts with its own constraints,
limits and build folder. The core period is 833 ps in ``func`` and
``func_xboff``. The block-column ports take 333 ps, and the column-end
links, ``slot_sync`` and the scan ports on ``clk`` 417 ps (grade 1 943, 377
and 472 ps). Crossing and asynchronous paths are bounded by 833 ps. ``pclk``
and scan shift stay at 100 MHz, APB at 5 ns, the uncertainties at 28 ps and
8 ps, and every other limit as in grade 1.

Port budgets
~~~~~~~~~~~~

The method of section Port budgets of the tile is kept. A path between two
tiles, or between a tile and a column-end unit or the south region, has
``833 - 28 - 50 = 755`` ps for its two halves, 380 ps for the receiving tile
and 375 ps for the sending one.

=========================================================== ====== ====== ====== ======
tile ports                                                  input  output inside inside
                                                            delay  delay  in     out
=========================================================== ====== ====== ====== ======
``n_*``, ``s_*``, ``chain_*``, ``resp_*``, ``tile_id``      425 ps 430 ps 380 ps 375 ps
``w_*``, ``e_*``                                            405 ps 405 ps 400 ps 400 ps
``scan_in``, ``scan_out``                                   487 ps 487 ps 318 ps 318 ps
=========================================================== ====== ====== ====== ======

A west or east pin meets a slice port at 333 ps, which leaves
``833 - 28 - 333 = 472`` ps. The tile takes 400 ps, and the side channel's
buffer and wire (21 ps in, 26 ps out, S8) and the tile's clock offset (at
most the trunk mismatch of 30 ps) take 72 ps.

The chains on ``clk`` enter tile 0 and leave tile 7 through one port buffer
to slice ports at 417 ps, so the scan pins take 417 ps plus about 70 ps as
the west and east pins do. The column figure would leave 375 ps plus 26 ps of
buffer against ``833 - 28 - 417 = 388`` ps. In ``shift`` every tile port
keeps these figures, and minimum delays stay 0.

Timed at 833 ps against these budgets, with the scan pins at the column
figure, the released tile fails in five classes (T9):

=============================================================== ========= =========
class                                                           endpoints worst
=============================================================== ========= =========
readback, ``chain_out_req_word`` to ``slot_data_q``              130       -86.7 ps
segment inputs of the four sides, and ``chain_in_count``        261       -56.6 ps
clamp enable to ``e_out_*``, ``w_out_*``, ``n_out_*``, scan      342       -45.9 ps
clock-gate enables                                              12        -41.2 ps
other register paths                                            3         -7.7 ps
=============================================================== ========= =========

WNS is -86.7 ps and TNS -20.2 ns in ``func``, -58.7 ps and -10.8 ns in
``func_xboff``. The tile was repaired for 943 ps, with SLVT barred from logic.

Clamp enables
~~~~~~~~~~~~~

In ``func`` the clamp enable is a single-cycle path from the ``clamp_open``
register of ``u_slot_seq`` through an inverter and a buffer tree (fanout 8,
23 and 30) to the 520 clamp AND gates and the port. It is held to the inside
figure of that port, 400 ps on ``w_out_*`` and ``e_out_*``, 375 ps on
``n_out_*`` and ``s_out_*`` and 318 ps on ``scan_out``. It has no multicycle
path, because closing the clamps changes the output in the same cycle and a
late edge would reach the neighbour's register. The flow restores the clamps
to their kit master (``AND2x2`` in RVT) after each repair, so repair works on
the tree.

In ``func_xboff`` the power sequencer holds the clamps closed. Case analysis
sets ``QN`` of ``clamp_open`` and ``xb_clock_on`` to 1 in every tile (and in
the power sequencer), so every clamp output is 0, the enable tree is untimed
and the fence registers are unclocked.

Clock
~~~~~

The limits and aims of section Clock insertion and skew are kept (565 ps
and 80 ps, with a trunk share of 20 ps in the skew aim). The 50 ps between
registers of two tiles keeps its grade-1 split, 30 ps of trunk mismatch and
20 ps of spread between the two tiles' trees, and flat timing holds the trunk
to 30 ps. The taller tile adds about 1 ps to the trunk, so flat timing is
expected at about 556 ps of insertion, 54 ps of skew and 8 ps of trunk
mismatch at SS (estimate, from 554.3 ps, 53.7 ps and 7.8 ps in S8 on T9).

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with frequency (943 / 833 = 1.132) and leakage does not.
The figures are sign-off's TT power at the workload, with 18 uW a tile added
for the SLVT logic of section Threshold voltages (110 uW at SS).

================================ ================ =================
power at the workload            T9, S8           grade 2, estimate
================================ ================ =================
tile, dynamic                    18.28 mW         20.70 mW
tile, leakage                    0.029 mW         0.047 mW
tile, VDD / VDD_XB               9.77 / 8.54 mW   11.08 / 9.67 mW
tile, total                      18.31 mW         20.75 mW
slice's own cells                17.77 mW         20.12 mW
slice, total                     164.27 mW        186.1 mW
================================ ================ =================

A tile draws 15.8 mA from VDD and 13.8 mA from VDD_XB and returns 29.6 mA
through VSS. Sign-off's slice analysis charges each tile's whole power to
every supply it touches, 265.9 mA on VDD and VSS and 237.1 mA on VDD_XB. The
grade-1 grids would read 0.65% (VDD), 0.43% (VDD_XB) and 0.47% (VSS) in the
tile and 1.94%, 1.80% and 1.90% in the slice. These and the grid figures
below are estimates, from the analysis of the T9 and S8 databases at
grade-2 power.

The split is tile 0.38% and slice 2.02% on each rail, 2.4% together and
3.0% at 1.25 times the load. The tile's M5 pairs repeat every 2.7 um in both
grids instead of 5.4 um, and the tile then reads 0.27% (VDD), 0.20% (VDD_XB)
and 0.30% (VSS) by estimate. The first built tile (run T10) read 0.352% on
VSS at its south-east corner, so the tile's share was raised from 0.35% to
0.38% and the slice's lowered from 2.05% to 2.02%, 4% over the slice's
estimate. The ring's pairs alone leave VSS at 0.41% and VDD_XB at
0.43%, and M6 pairs every 2.7 um in the ring take VDD only to 0.53%. Power
then holds about 14% of M5's tracks instead of 7%, against about 22% that T9
routes on M5, and the first grade-2 placement must route globally without
overflow.

The slice keeps the grid of section Static IR drop at up to 1.94%. A slice
share of 1.7% cannot be met, because M8 and M9 (1.84 um straps 1.017 um
apart) stand at the deck's 2 um width and 1 um spacing and M7 at its widest
strap. Moving straps between supplies pays each gain on another rail:

============================================================= ====== ====== ======
slice grid at grade-2 power                                   VDD    VSS    VDD_XB
============================================================= ====== ====== ======
grade-1 grid                                                  1.94%  1.90%  1.80%
M8 straps four VDD_XB and two VDD to three each               1.68%  1.90%  2.08%
M7 sets of 12 straps in 7.68 um, no signal track, 4 of each   1.68%  1.75%  1.97%
M7 sets of 12 straps in 7.68 um, VDD_XB 5, VSS 4, VDD 3       1.83%  1.75%  1.85%
============================================================= ====== ====== ======

The last row, which takes the signal track from every M7 gap over the
column, is the fallback if the built slice draws more than 3% above the
estimate. With the worst points of both levels added, the rails reach 2.76%
(VDD), 2.50% (VDD_XB) and 2.75% (VSS) at 1.25 times the load.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Logic is synthesised in RVT and LVT as in grade 1. Repair at placement,
clock tree and routing, and the tile ECO's ladder, may take SLVT for
combinational cells and buffers. Flops never take SLVT, since SLVT scan
flops would take 15 scan links of T9 to a hold slack of -4.4 ps at FF, and
clock gates keep their threshold. The ECO may step the register that
launches a path short of its target from RVT to LVT (about 25 ps less clock
to output at SS). The clamp enable's register needs it: after the tree, the
enable reaches ``scan_out`` through a long branch of its tree, and the
extracted path stayed 1.4 ps short once every other cell on it was at its
last step (run T10).

======== ===================== ===================== ====================== =======================
cell     SS delay, R / L / SL  FF delay, R / L / SL  TT leakage, R / L / SL SS leakage, R / L / SL
======== ===================== ===================== ====================== =======================
INVx2    15.3 / 12.0 / 9.7 ps  8.8 / 6.9 / 5.7 ps    0.10 / 1.0 / 10.2 nW   1.4 / 9.7 / 61 nW
BUFx4    41.9 / 32.5 / 27.2    23.3 / 19.6 / 17.4    0.24 / 2.3 / 23.8      3.3 / 22.6 / 144
NAND2x1  24.7 / 19.2 / 15.8    13.6 / 11.0 / 9.2     0.09 / 0.85 / 8.5      1.0 / 7.2 / 46
AO22x1   45.4 / 34.4 / 27.8    23.2 / 18.8 / 16.1    0.11 / 1.1 / 10.7      1.5 / 10.3 / 66
DFFHQNx1 87.3 / 64.9 / 51.8    42.8 / 34.5 / 29.4    0.23 / 2.2 / 22.5      3.1 / 21.5 / 137
======== ===================== ===================== ====================== =======================

Delays (rise and fall mean, 20 ps slew, 2 fF) are from the kit's Liberty
files. SLVT is about 19% faster than LVT at SS and 15% at FF, and leaks ten
times as much at TT and six times at SS.

One threshold step a round on every cell of a failing path, as the ECO
takes them, closes the T9 database at 833 ps at +5.3 ps in ``func`` and
+3.3 ps in ``func_xboff``, and hold at FF stays at +8.7 ps. It moves 1,457
cells from RVT to LVT and 1,321 to SLVT. Of those, 1,197 are in the fallback
network (OR, AOI and OA gates of the segment muxes and their input buffers),
98 in the slot tables' readback, 16 in the chain node and 10 are port
buffers. The same steps take 12 of the slice's own cells to SLVT.

A tile then holds 1,830 SLVT cells (509 clock cells) and the slice's own
logic 134, 6.6% of the slice with each tile counted eight times (1.87% in S8
on T9), or 12.3% with every cell of every failing path in SLVT, 2,930 a tile
(estimates). ``make slvt-check`` holds the final netlists to 25%.

The ECO chooses its edits before it routes them, and routing them moved a
west or east input path by a few ps between the ECO's own timing and
sign-off (T10 -1.0 ps, T12 -0.5 ps in ``func_xboff``). Grade 2 therefore
ends the tile's routing with a threshold trim (``make GRADE=2 tile-trim``):
on the routed ECO database, extracted once with the kit's rules, every cell
of a path under +3 ps at SS in ``func`` or ``func_xboff`` takes one more
step of the ladder, unless that takes a pin near it below 7 ps of hold at
FF. A swap moves no cell and no wire, so the extraction stays valid. On
T12's database it swapped 28 logic cells, and sign-off then read +8.9 ps in
``func`` and +7.2 ps in ``func_xboff`` (run T13). Grade 1's tile is
finished from its ECO database as released.

Area
~~~~

The tile is sized as in section Tile size and the fence/ring split, under the
grade-2 constraints. Synthesis gives the grade-1 netlist (21,861 cells), and
global placement's repair adds 20 um2.

=========================================== ================== ==================
quantity                                    T9                 grade 2, estimate
=========================================== ================== ==================
cell area at the start, ``A`` (um2)         3,135.4            3,155.5
fence group, ``A_X`` (um2)                  1,407.6            1,405.9
fence (um)                                  52.056 x 51.840    51.948 x 51.840
core (um)                                   77.976 x 77.760    78.300 x 78.300
die (um)                                    80.136 x 79.920    80.460 x 80.460
die area (um2)                              6,404.5            6,473.8
ring width, gap included (um)               12.960             13.176
start utilisation, core / fence / ring (%)  51.7 / 52.2 / 53.2 51.5 / 52.2 / 52.6
final cell area (um2)                       3,420.8            3,490
=========================================== ================== ==================

The grade-2 die exceeds the 6,450 um2 bound of the grade-1 outline, so the
grade-2 tile is held to 6,320 to 6,630 um2. Threshold swaps cost no area.
The final cell area allows 50 um2 more upsizing and buffering than T9 on the
classes above, and the hold buffers of grade 1, since hold at FF does not
move. The slice grows with the tile pitch to about 93.1 x 699.0 um (65,100
um2, estimate) against 64,475 um2 (S8) and the 68,000 um2 limit, and keeps
its 2 x 17 bump array.

Verification
------------

Both benches are self-checking Verilator benches written from the Eland-RT
interface document. The tile bench (``tb/eland_tile_tb.sv``) checks every
output in every cycle against the reference model ``tb/eland_model_pkg.sv``,
and the slice bench (``tb/eland_rt_tb.sv``) builds on it with
``tb/eland_slice_model_pkg.sv``. Each has a watchdog and at most twelve runs,
and at commit 46c7b91 the slice's runs take 29.5 s of simulation together and
the tile's 0.7 s. The runs are listed in ``designs/eland_tile.json`` and
``design.json``.

In the tile bench, ``tile_id`` is the seed modulo 8 unless a run sets it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - tile run
     - checks
   * - ``+test=pairs +seed=1``
     - every input to every output in every slot, in exactly three cycles, with mixed slots and partly disabled tables
   * - ``+test=slot_change +seed=2``
     - slot-table writes in mid-traffic to the slot in use, the old entry for the words of the cycle after the request and the new one from the cycle after that, with the count held, running and random
   * - ``+test=readback +seed=3``
     - every slot-table and select word written and read back with four patterns
   * - ``+test=errors +seed=4``
     - slot-table accesses refused with the domain off, clamped, clock stopped and in reset with the clamps open, the first cycle after the clamps open or close, unlisted words, and requests for other nodes or without their valid bit left unanswered
   * - ``+test=power +seed=5``
     - four power cycles on the chain fields with traffic and a reload, tables at 0 after each power-up, VDD_XB reset pulses of one and two cycles with the clamps open, retention while the XB clock is stopped, and the XB clock run by ``test_mode``
   * - ``+test=reset +seed=6``
     - for every ``tile_id``, the local reset ``9 - tile_id`` cycles after ``chain_in_reset``, a select write in the last cycle of the local reset (dropped) or the first after it (performed), every output cleared from the first cycle of the local reset, and a read that reaches ``chain_in`` two cycles before the local reset answered
   * - ``+test=fallback +seed=14``
     - every candidate of every segment (4,096 pairs), random select changes under traffic, and selects kept across power-up and power-down
   * - ``+test=workload``
     - peak workload, every output valid and every segment toggling in every cycle, printing ``tile_bits_per_cycle`` (512) and ``tile_crossing_cycles`` (3)
   * - ``+test=random +seed=15``
     - random mix of accesses, traffic, power steps and local resets, ``tile_id`` 7
   * - ``+test=random +seed=21``
     - the same, ``tile_id`` 5
   * - ``+test=random +seed=8``
     - the same, ``tile_id`` 0, with the chain fields left random during a local reset instead of the values that a slice drives

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - slice run
     - checks
   * - ``+test=workload``
     - peak workload, every crossbar output valid and every segment toggling in every cycle, printing ``slice_bits_per_cycle``, which must be 4,096
   * - ``+test=routes``
     - words between the block-column ports of every tile, from every tile to its neighbours, from tile 0 to tile 7 and back, and between the column-end links and the block columns, with turn-back on at both ends
   * - ``+test=slot_change``
     - slot-table and select writes to random tiles in mid-traffic, with reads
   * - ``+test=registers``
     - reset values of nodes 8 and 9, every slot-table and select word of every tile, CONTROL and DROPS of nodes 8 and 9 written and read back, STATUS and COMMAND of node 10, and PSLVERR for unlisted words and for nodes 11 to 15
   * - ``+test=arbiter``
     - one requester at full rate, the turn-back alone, both requesters under several weights with full FIFOs, drop counters to saturation and cleared, and the column-long fallback routes, on which a segment entering at ``s_seg_in`` leaves ``n_seg_out`` at the same position 10 cycles later through every tile, and ``n_seg_in`` reaches ``s_seg_out`` the same way, at each of the four quarter rotations
   * - ``+test=power``
     - slot-table accesses within OFF, WAIT_UP, POWERED, ON and WAIT_DOWN, ``pwr_req`` held high by ``test_mode`` in OFF, a slow power-up, a power-down in mid-traffic, power-up refused while a stale ``pwr_ack`` is high, POWERED after a core reset with the rail on, and power-down and power-up from POWERED
   * - ``+test=core_reset``
     - core reset in mid-traffic with full column-end FIFOs, a write to tile 7 started during the reset or in the first ``pclk`` cycle after ``rst_n`` rises and held until the nodes leave reset, then a write to node 8, with STATUS reading POWERED and the south CONTROL its reset value after the reset; then core resets of 8 and of 60 cycles swept one ``clk`` cycle at a time over a CONTROL write of node 9, a select write of tile 7 and a power-down COMMAND (about 500 trials), each checking that ``pready`` comes after ``rst_n`` falls only at the first ``pclk`` edge and before the first cycle in reset, until the core leaves reset, that a write answered before the core entered reset is undone by it and one answered after is in effect after the reset
   * - ``+test=apb_reset``
     - eight APB resets of 4 to 6 ``pclk`` cycles in the middle of a select write, a slot-table read or write or a column-end write, each followed at once by an access to another register
   * - ``+test=reset_power``
     - core reset in WAIT_UP, right after a power-down command, in WAIT_DOWN with ``pwr_ack`` high and in UP_RESET or UP_RELEASE, and a power-on reset with the rail on, each leaving the state that the handshake decodes to
   * - ``+test=phase``
     - misaligned ``slot_sync`` pulses move the phase and aligned ones change nothing, periodic pulses on one phase and then another, and the phase from a core reset without a pulse
   * - ``+test=routes +seed=2``
     - as ``+test=routes``, with other traffic and weights
   * - ``+test=power +seed=2 +core_period_ns=20``
     - as ``+test=power`` with ``clk`` at 20 ns against the 10 ns ``pclk``, and a slot-table write right after a power-down command that reaches each tile in turn after its clamps close and before its XB reset, so the refusal rests on the clamp alone

Every slice run also checks the following in every cycle. Every stream,
segment and column-end port matches the model. Every core reset, and the
release of the power-on reset, meets the exact latency given in the Eland-RT
interface document, section Resets, in every tile at once and one cycle later
at the column-end ports. ``rst_n`` and ``por_n`` change at six phases of the
``clk`` period in turn, from 0.09 to 0.93 of it, so a synchroniser stage on
the wrong edge moves the reset window. ``pwr_req`` never changes during a
core reset, rises only after an accepted power-up with ``pwr_ack`` low, falls
only after an accepted power-down, and stays high while ``test_mode`` is 1.
``scan_out[1:0]`` is 0 while the crossbar is clamped and ``test_mode`` is 0.

``signoff`` runs the benches on RTL and netlists, coverage, mutants,
equivalence, crossings, timing in every mode at both corners, layout, the
power grid, IR drop, DRC and LVS for each level, the tile first. At commit
46c7b91 line and branch coverage is 100% at both levels with no exclusion.
The benches catch 29 of 30 mutants of the tile and 20 of 20 in its control
logic, and 27 of 30 and 19 of 20 of the slice. The survivors are listed in the
Eland-RT design review, section Mutants that the benches do not catch.

The project's own checks cover the rest. Each has a ``-case`` target that
plants a fault in a copy of its input and must fail (``make checks-sim-cases``,
``make static-check-case`` and ``make tile-check-case``).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - passes when
     - state
   * - scan shift, ``make checks-scan-tile``, ``make checks-scan-slice``, ``make checks-scan-slice-flush``
     - In ``shift``, with ``pwr_ack`` high, a pattern shifted through each chain comes out after exactly the chain's length, with the inversions of the QN outputs accounted for. Every flop except the six stages of the three reset synchronisers is on exactly one chain, the tile's chains follow the order that its scan stage reports, and ``pwr_req`` stays high throughout.
     - On the final netlists of runs T9 and S8 (release 1.1) the slice's six chains shift 8,544, 8,544, 6,851, 6,842, 83 and 1,035 flops, flushed in full (22 minutes in Icarus), and the tile's four chains shift 1,068, 1,068, 799 and 798. The 176 spare flops (21 in each tile, 8 in the slice) are off the chains by design. The slice's chains are traced from its netlist only and not held to the slice flow's scan report.
   * - four-state reset, ``make checks-four-state``, ``make checks-four-state-netlist``
     - In Icarus, from all flops unknown, with ``rst_n``, ``por_n`` and ``presetn`` low together for their shortest power-on pulse and both clocks running, no output except ``scan_out`` is unknown from the first cycle in which the chain nodes are out of reset, through a STATUS read, a power-up and a slot-table write and read.
     - Passes on the RTL and on the synthesised netlists of both levels, from which runs T9 and S8 were built (release 1.1). The final netlists are not simulated in four states, and only the power-on reset is.
   * - flat timing, ``make flat-timing``
     - In OpenSTA on both levels' final netlists with each level's parasitics, in every mode at the slow and fast corners, setup and hold are met across every boundary. Insertion is at most 595 ps at SS and skew at most 100 ps at each corner over every ``clk`` flop, with the trunk mismatch and the end-region offset reported against their budgets.
     - Passes on the routed data of runs T9 and S8 in every mode at SS and FF: setup +14.2 ps at SS, hold +8.2 ps at FF, insertion 554.3 ps, skew 53.7 ps at SS and 51.2 ps at FF. The trunk mismatch is 7.8 ps at SS and 16.5 ps at FF, within its 20 ps share of the skew aim and the 30 ps of the port budgets, and the end regions lie within 17.1 ps of the tile mean (run S5: setup -89.7 ps, insertion 714.4 ps, skew 140.4 ps). The figures are from ``make signoff`` of release 1.1 (a clean clone of 0c17254).
   * - SLVT share, ``make slvt-check``
     - SLVT cells are at most 25% of the slice's cells, each tile counted eight times.
     - 1.87% (4,188 of 223,632 cells, every one a clock cell) on the final netlists of runs T9 and S8 (release 1.1).
   * - tile floorplan and channel widths, ``make tile-check``, ``make channel-check``
     - The placed tile has a square outline, a central exclusive fence, its supplies, pins and scan flops as specified, and core, fence and ring within 52 +- 5%. The tile core is square within one row, starts at 52% within one point, and fence and ring each start at 52% within two points and end within five points of each other after placement. Every slice channel is at most 10 um.
     - Passes: the tile starts at 51.7% core, 52.2% fence and 53.2% ring (run T9), and every channel of run S8 is within the limit (4.176 um between tiles, 6.336 um at the sides).
   * - bump map rule, ``make bump-check``
     - Every site of the array is present at a 40 um pitch with the supply that the rule gives and a pad 20 um across, and the IR analysis is fed over exactly those pads, on the net's M9 straps.
     - Passes on run S8 (release 1.1): 34 bumps on 92.808 x 694.710 um, 471 feed points.
   * - power-down, ``make checks-power-down``, ``make checks-power-down-slice``
     - On the final tile netlist, with every ``PD_XB`` cell output forced unknown and every ``PD_XB`` flop given an unknown state, no unknown reaches a tile port or the input of any ``PD_AON`` flop while stream traffic, fallback traffic and configuration requests run. Selects are served and slot-table words refused while dark. After power-up and a reload of the slot tables, the crossbar passes traffic as expected.
     - Passes on the final netlists of runs T9 and S8 (release 1.1): tile 2,828 cycles, 7,066 always-on inputs checked, 2,203 words checked after power-up; slice 6,276 cycles, 64,716 inputs, 817 words, all eight tiles dark. Both include a power-down and power-up in mid-traffic, a core reset in each step of the up and down sequences and an access right after each reset. The traffic after power-up is checked by replaying the gate-level trace through the reference models. Unreset FIFO entries and crossing registers hold unknowns until first written, so the slice's always-on flops are checked from the first table load, and the ports from the end of reset.

Integration notes
-----------------

What the device team needs to place the slice is given in the Eland-RT
integration document: outline, pin sides and pin orders, the bump map, the
clock entry and its insertion, port budgets by interface and mode,
``slot_sync``, power-on and reset sequencing, the VDD_XB power-down and
power-up handshake, scan entry and exit, the IR-drop split between the
levels, and the measured figures with their open items.
