Eland-RT design review
======================

The plan was reviewed against the requirements before design work began.
Concrete cases were worked through it step by step, covering area and pins
against the floorplan, timing budgets across the level boundary, the clock
and power plans, and the design's own hazards in operation, at limits, on
errors and across mode changes. Only faults shown with a failing case are
listed. Each fix is now part of the specification and of the Eland-RT
interface document.

The last column names the bench run that covers a fault, as listed in
``designs/eland_tile.json`` for the tile bench (``tb/eland_tile_tb.sv``) and in
``design.json`` for the slice bench (``tb/eland_rt_tb.sv``), or the make target
of the project's own check. Where part of a case is not covered, the entry
says so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 31 27

   * - no.
     - failing case
     - severity
     - fix as built
     - covered by
   * - 1
     - The core reset climbs the control chain one cycle per tile, and the
       plan then delayed tile k by k more cycles. Tile k left reset in cycle
       2k + 1, so tile 0 accepted configuration and switched traffic 14
       cycles before tile 7 stopped refusing it.
     - serious
     - Tile k delays ``chain_in_reset`` by ``9 - k`` cycles, the north unit
       by one and the south logic by nine (``eland_slot_seq``,
       ``eland_rt``), so all nine nodes enter and leave reset in one cycle.
       The configuration master is reset with them.
     - Tile bench ``+test=reset`` (local reset ``9 - tile_id`` cycles after
       ``chain_in_reset`` for every ``tile_id``, with a select write in the
       last cycle of the local reset and one in the first cycle after it).
       Slice bench ``+test=core_reset``. A core reset meets full column-end
       FIFOs in mid-traffic, and a write to tile 7 that starts during the
       reset or in the first ``pclk`` cycle after ``rst_n`` rises is held
       until the nodes leave reset, followed by a write to node 8. In every
       slice run, every core reset must clear the segment outputs of all
       eight tiles in one cycle and release them in one cycle.
   * - 2
     - Nine chain nodes share a 3-bit node index with eight codes. The north
       column-end unit's weights, turn-back enable and drop counters are
       either unreachable or alias tile 0.
     - serious
     - ``paddr[11:8]`` is a 4-bit node index. Nodes 0 to 7 are the tiles, 8
       the north unit, 9 the south unit and 10 the power sequencer, and 11
       to 15 end in PSLVERR (``eland_cfg_master``).
     - Tile bench ``+test=errors`` (requests for other nodes pass
       unanswered) and ``+test=readback``. Slice bench ``+test=registers``
       (reset values of nodes 8 and 9, every slot-table and select word of
       every tile, and CONTROL and DROPS of nodes 8 and 9 written and read
       back, STATUS and COMMAND of node 10, and PSLVERR for unlisted words
       and for nodes 11 to 15).
   * - 3
     - End-region flops balanced to the tile clock pins get the clock one
       tile insertion (150 to 250 ps) before the tile flops. That breaks the
       100 ps skew limit and needs hold padding on every bit between an end
       region and a tile.
     - serious
     - The trunk's branches to the end regions add the tile's pin-to-flop
       insertion from its abstract. Skew is split 30 ps trunk, 50 ps tile and
       20 ps end regions. The slice clock tree hangs each end region off the
       last trunk split next to it through a delay line of BUFx2 steps.
     - Flat timing, ``make flat-timing`` within ``make static-check``
       (insertion and skew over every flop of the slice at both corners).
       On the routed slice of run S5 it puts the end regions 67 ps (SS)
       and 45 ps (FF) before the tile mean against 20 ps, and the skew at
       140.4 ps and 102.7 ps against 100 ps, because the delay lines were
       set against the tile view's pin-to-register insertion, which is
       about 50 ps short of the tile's own. This is an open item
       (``slice_clock_skew``).
   * - 4
     - The VDD_XB scan chains leave each fence unclamped, so with the rail
       off and the domain forced unknown, ``scan_out`` of the slice goes
       unknown. A clamp driven only by the clamp register would cut the chain
       while that register shifts.
     - serious
     - Each VDD_XB chain exit passes an ``eland_iso_clamp`` enabled by
       ``clamp_open`` or ``test_mode`` (``eland_tile``), and shift runs with
       VDD_XB on. The scan stages of both levels stitch the chains.
     - ``make checks-power-down`` (the routed tile with every VDD_XB cell
       output forced unknown, ``scan_out`` among the ports checked), and
       ``make checks-scan-tile`` and ``make checks-scan-slice-flush`` (every
       chain shifted through the clamps with ``test_mode`` high). Every slice
       run requires ``scan_out[1:0]`` to be 0 while the crossbar is clamped
       and ``test_mode`` is low. ``make checks-power-down-slice`` checks the
       slice's ports, ``scan_out`` among them, with all eight tiles dark on
       the final netlists (runs T6 and S5).
   * - 5
     - After a power-down lowers ``pwr_req``, a power-up requested at once
       finds the old ``pwr_ack`` still high, takes it as the acknowledge and
       opens the clamps while the manager may be removing the rail.
     - serious
     - Four-phase handshake. OFF is reached only once the synchronised
       ``pwr_ack`` is low, and power-up is accepted only in OFF or POWERED,
       otherwise it ends in PSLVERR (``eland_power_seq``).
     - Slice bench ``+test=power``. After a power-down with a manager that
       answers in 700 to 800 cycles, power-up is requested until accepted.
       At least one request must be refused while ``pwr_ack`` is still high,
       and none may be accepted while ``pwr_req`` or ``pwr_ack`` is high. In
       every slice run, ``pwr_req`` rising while ``pwr_ack`` is high is a
       failure. The twelfth run repeats ``+test=power`` with ``clk`` at
       20 ns.
   * - 6
     - A core reset alone resets the power sequencer, which lowers
       ``pwr_req`` at once, while tile 7's clamps close up to nine cycles
       later. The manager can remove the rail under open clamps.
     - serious
     - A core reset never changes ``pwr_req``. It closes every tile's clamps
       and holds the crossbar in reset, and the sequencer resumes from the
       handshake it finds (second review, case 1).
     - Slice bench ``+test=core_reset`` (core reset with the rail on and
       traffic flowing, STATUS reads POWERED after it) and ``+test=power``.
       In every slice run, a change of ``pwr_req`` during a core reset is a
       failure. The bench is two-state, so no unknown at a port is checked
       after a core reset, and ``make checks-four-state`` covers only the
       power-on reset.
   * - 7
     - With the rail off or coming up, slot-table writes complete without
       error and are lost, and reads return zero. A write-and-verify reload
       fails without a sign, and a port accepts transfers while the logic
       behind it is in reset.
     - serious
     - The chain node refuses a slot-table access unless its registered
       ``xb_reset`` is 0 and ``clamp_open`` is 1, and APB returns PSLVERR
       (``eland_slot_seq``). STATUS gives the sequencer state.
     - Tile bench ``+test=errors`` (domain off, clamped, clock stopped, in
       reset with the clamps open, and the first cycle after the clamps open
       or close) and ``+test=power``. Slice bench ``+test=power`` requires a
       slot-table access within each of OFF, WAIT_UP, POWERED, ON and
       WAIT_DOWN with the outcome the state gives, and a write refused right
       after a power-down command. In the twelfth run, with ``clk`` slower
       than ``pclk``, that write reaches each tile in turn after its clamps
       close and before its XB reset, so the refusal rests on the clamp
       alone. UP_RESET, UP_RELEASE and DOWN are tried on the way but not
       required, and the first cycle of ON is checked at the tile only.
   * - 8
     - ASAP7 has no scan flop with an asynchronous reset, so every
       asynchronously reset flop (1,024 fallback selects per tile among them)
       stays off the chains and full scan is lost.
     - serious
     - Every flop resets synchronously with the clock running. Only the six
       DFFASRHQNx1 stages of the ``rst_n`` and ``presetn`` synchronisers
       (``eland_reset_sync``) are asynchronous and unscanned, with the
       reason in the specification.
     - ``make tile-check`` (every tile flop a scan flop),
       ``make checks-scan-tile`` (no tile flop off a chain),
       ``make checks-scan-slice`` (only the six DFFASRHQNx1 stages off a
       chain), and ``make checks-four-state`` and
       ``make checks-four-state-netlist`` (no output but ``scan_out``
       unknown after the shortest power-on reset from all flops unknown).
       The slice's chains are traced from its netlist only, because no check
       holds them to the slice flow's scan report yet.
   * - 9
     - A ring 8 um wide holds about 1,130 to 1,400 um2 of VDD cells and
       runs at 60 to 69% while the fence runs at 41 to 46%, and repair adds
       most of its cells in the ring.
     - serious
     - Fence and ring are sized separately from the synthesised VDD_XB and
       VDD cell areas (1,472 um2 and 1,766 um2), each at 52%. This gives a
       fence of 53.244 x 53.460 um and a ring 13.23 um wide (run T2).
     - ``make tile-check`` (core, fence and ring within 52 +- 5% after
       placement), ``make channel-check`` (within 52 +- 1% for the core and
       52 +- 2% for fence and ring at the start, and within five points of
       each other after placement), and the tile's global-route overflow.
       Run T2 placed the core at 49.5%, the fence at 48.9% and the ring at
       51.6%, and runs T4 and T5 routed with no overflow. The start misses
       the channel check (core 48.7%, fence 48.9%) and stays a listed
       miss.

Review of the revised plan
--------------------------

The plan was revised to add ``por_n``, ``slot_sync`` and two retiming flops
after each reset synchroniser, and reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 31 27

   * - no.
     - failing case
     - severity
     - fix as built
     - covered by
   * - 1
     - A core reset arrives in the middle of a power transition, for example
       after ``pwr_req`` has fallen and before ``pwr_ack`` follows. With
       ``pwr_req`` following the synchronised ``pwr_ack`` during reset, the
       request rises again half-way through the handshake, and the sequencer
       leaves reset in a powered state while the rail may be going. A
       power-up then opens the clamps on a dark crossbar.
     - serious
     - ``pwr_req`` is cleared only by ``por_n`` and is held through
       ``rst_n``. After the reset the sequencer decodes ``pwr_req`` and the
       synchronised ``pwr_ack`` ((0, 0) OFF, (1, 1) POWERED, (1, 0) WAIT_UP
       then POWERED, (0, 1) WAIT_DOWN) and finishes the handshake before it
       accepts a command (``eland_power_seq``).
     - Slice bench ``+test=reset_power``. A core reset comes in WAIT_UP,
       right after a power-down command (DOWN or WAIT_DOWN), in WAIT_DOWN
       with ``pwr_ack`` still high and in UP_RESET or UP_RELEASE, and a
       power-on reset comes with the rail on. Each must leave the state that
       the pair decodes to and finish the handshake before a command is
       accepted. In every slice run, a change of ``pwr_req`` during a core
       reset is a failure.
   * - 2
     - During scan shift the request register carries test data, so
       ``pwr_req`` toggles at the port and the power manager can switch
       VDD_XB off in the middle of a test.
     - serious
     - The ``pwr_req`` port is the OR of the request register and
       ``test_mode``, so it stays high while ``test_mode`` is 1
       (``eland_power_seq``). Shifting starts only once ``pwr_ack`` is high,
       as the integration notes of the specification require.
     - Slice bench ``+test=power`` (``test_mode`` raised in OFF holds
       ``pwr_req`` high while the state stays OFF, and ``pwr_req`` falls
       again once ``test_mode`` is low) and ``make checks-scan-slice``
       (``pwr_req`` high throughout the shift).
   * - 3
     - The slot count runs from the core reset, so the slot phase at the
       ports is unknown outside the slice and moves after every core reset.
       The device cannot schedule a stream across the slice boundary, and a
       reset of one slice shifts its schedule against its neighbours.
     - serious
     - A ``slot_sync`` pulse in cycle c makes ``P(c + 16) = 0``
       (``eland_slot_counter``), and the slot of a word at each port is
       specified.
     - Tile bench ``+test=pairs`` and ``+test=slot_change`` (slot phase from
       ``chain_in_count`` and ``tile_id``). Slice bench ``+test=phase``
       (misaligned pulses move the phase and aligned ones change nothing,
       periodic pulses on one phase and then another, and the phase from a
       core reset without a pulse). The other slice runs keep periodic
       pulses through their core resets, so the realignment by the first
       pulse after a reset is checked there.
   * - 4
     - The asynchronous-clear synchroniser asserts its output at any time,
       and that output feeds the synchronous reset logic of every flop. The
       assertion edge reaches their D inputs unaligned to the clock, so
       flops can enter reset a cycle apart and the path cannot be timed
       without an exception.
     - serious
     - Two ordinary flops follow each asynchronous-clear synchroniser
       (``eland_rt``), so assertion and release both reach the logic on a
       clock edge, and every reset path is an ordinary timed path.
     - The sign-off crossings check, in which ``rst_n`` and ``presetn`` are
       declared only as resets into a two-stage synchroniser. In every slice
       run, every core reset is held to the exact latency of the interface,
       with every tile's segment outputs clearing in the same cycle and the
       column-end ports one cycle later, and the ``rst_n`` edges come in
       turn at six phases of the ``clk`` period. On the routed slice
       (run S5) sign-off's crossings and constrained checks pass.

Review of the slice clock trunk
-------------------------------

The slice clock trunk was moved from over the tiles into the west side
channel (run record Slice detailed route and the trunk over the tiles), and
the change was reviewed in the same way on the global route of its first
build, before run S5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 31 27

   * - no.
     - failing case
     - severity
     - fix as built
     - covered by
   * - 1
     - Measured as the flat timing script measures it (late arrival with the
       5% derate, plus the tile view's latest register), the latest ``clk``
       flop is at 617 ps at SS on global-route wires, over the 595 ps limit.
       The stage report showed 582 ps, because it adds the midpoint arrival
       at the tile pin to the view's figure.
     - serious
     - The trunk is moved onto M7 (no. 2), which the estimate of about
       40 ps puts under the limit. The limit is judged by the flat timing
       script alone.
     - Flat timing, ``make flat-timing``, on the routed slice (run S5).
   * - 2
     - Every trunk net ran on M5 (19.3 ohm/um and 0.172 fF/um against
       M7's 12.5 and 0.147), because the first global route runs before
       the clocks are known. Tile pins came out at 391 ps against 336 ps
       in the tree's M7 estimate, and the south region drifted to +15 ps
       from the tile mean.
     - serious
     - M3 and M5 capacity is all but removed for the global router along
       the west side channel, so the trunk takes M7 (``slice_route.tcl``).
       In a global route of that database every trunk net lay on M7 with
       at most 12 um of M6.
     - The clock report of the route stage and flat timing (run S5).
   * - 3
     - The specification still described the trunk's wires over the tiles
       and its 300 ps share of the insertion budget, and no run record
       covered the new trunk.
     - minor
     - The specification's slice clocking section and the run record
       were rewritten from the routed figures.
     - This document and run record Slice detailed route and the trunk
       over the tiles.

The review found no fault in the segment loads and slews, the leaves' run
across the channel under each tile, the crowding of the west side channel,
the M7 straps there, the end-region taps and delay lines, the common-path
credit between trunk and tiles, the skew, or hold at FF on global-route
wires.

Mutants that the benches do not catch
-------------------------------------

The benches catch 29 of the 30 mutants drawn from the whole tile and 20 of
the 20 drawn from its control logic (commit e135a5a), and 26 of 30 and 19 of
20 in the slice (commit ee4263b). Line and branch coverage is 100% at both levels with no
exclusion. The survivors cannot be shown by a bench that keeps to the
Eland-RT interface document.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mutant
     - change
     - reason
   * - tile 5, slice 15
     - ``test_mode`` term of the scan-exit clamp (``clamp_open | test_mode``)
       inverted
     - The RTL ties the VDD_XB scan exits to 0 before scan insertion, so the
       clamp's output is always 0 and the mutant is equivalent at RTL. The
       term is exercised by the scan shift simulations on the stitched
       netlists.
   * - slice 5
     - second stage of the ``pwr_ack`` synchroniser on the wrong clock edge
     - It moves the sequencer's response to ``pwr_ack`` half a cycle earlier
       than the interface gives it (the third or fourth ``clk`` edge). No
       port shows the state within a cycle: STATUS is read over APB, whose
       latency is not fixed, and the clamps open onto slot tables that read
       zero until software reloads them, so every stream output stays
       invalid across the change.
   * - slice 8
     - the retimed core reset left out of the flag that holds the APB side
       until the core has left reset
     - The flag then rises one cycle later. The APB side already holds from
       the second or third ``pclk`` edge after ``rst_n`` falls through its own
       synchroniser of ``rst_n``, which stays set for at least three
       ``pclk`` cycles after ``rst_n`` rises, and the flag reaches ``pclk``
       long before that for any ``rst_n`` pulse of the legal 8 cycles. The
       term only widens that overlap.
   * - slice 24
     - count of a north FIFO without reset
     - The FIFO drains during any reset of legal length, so the count is 0
       when the reset ends.
   * - slice 98
     - reset value of ``cross_valid_q`` inverted
     - The value is always overwritten while the clamps are still closed.

A stage of the ``presetn`` synchroniser on the wrong edge would survive as
well, because the interface specifies no ``presetn`` latency. The same fault
in the ``rst_n`` synchroniser is caught, because every slice run holds the
exact core reset latency at six phases of the ``rst_n`` edges.

The fallback network of the slice has 32,768 segment-and-candidate pairs
(eight tiles of 256 segments with 16 candidates each), and the slice runs
exercise only part of them. The tile's ``+test=fallback`` run checks all
4,096 pairs of one tile.

The twelfth slice run (``+test=power +seed=2 +core_period_ns=20``) runs
``clk`` at 20 ns against the 10 ns ``pclk``. The contract is given in cycles
of each clock, so a slow core clock is legal, and this run is the only one
that shows two mutants of the APB clock crossing.

Review of the SLVT clock trees and the new trunk
------------------------------------------------

The tile's clock tree was rebuilt in SLVT, with an ICGx5 as the XB gate and
18 branches balanced by BUFx2 delay steps. The slice trunk became a binary
tree of SLVT BUFx12f stages in the west side channel, and the tile outline is
now sized from a sizing pass. The change was reviewed in the same way against
the specification's sections Tile floorplan and clocking, Slice floorplan and
clocking, Clock insertion and skew, and Tile size and the fence/ring split,
with the clock tree stages of both levels (``tile_cts.tcl``,
``slice_cts.tcl``) read to confirm what the plan states. Every entry is open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 31 27

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The tile's branches are balanced at SS to the latest branch's mean
       with a fixed step of 18 ps, and the step count is rounded with
       ``int(x + 0.5)``, which truncates a negative count towards zero. An
       early branch ends within 9 ps of the target, but a late one is
       trimmed only once it is 27 ps late, and the target is read once,
       before the first round. If a step is 22 ps at SS rather than 18 ps
       (the slice stage starts its own SLVT BUFx2 lines from 20 ps a
       step), a ring branch given five steps lands 20 ps after the fence
       mean and stays there. Branch means can then lie 36 ps apart, which
       leaves 14 ps of the tile's 50 ps skew for the spread inside every
       branch.
     - serious
     - Round the count to the nearest step in both directions, measure the
       step from the lengths tried as the slice stage does, and read the
       target again in every round.
     - ``make flat-timing`` on the routed slice at SS and FF, which sees
       only the sum. Sign-off's clocks check covers the tile's port
       registers only, and no check holds the tile to its own 50 ps.
   * - 2
     - The skew split does not add up with the measured parts. It takes
       20 ps of trunk mismatch and 50 ps inside a tile, but the routed
       trunk quoted in section Clock insertion and skew (``build/h_trunk``)
       puts the tile pins 26 ps apart (210 to 236 ps), and the only
       extracted tile spread in the specification is 72 ps (193 to 265 ps,
       run T7). The new tree has a placement mean for one branch (184 ps,
       run T8) and no routed spread, and it is balanced at placement only,
       never after repair and routing. With T7's spread the flat skew at SS
       is 1.05 (26 + 72) = 103 ps before the end regions are counted, over
       the 100 ps limit. The tile's 210 ps insertion is not derived either.
       In T7 the extracted maximum stood 32 ps above the placement mean (265
       against 233 ps), and the same offset on T8 gives 216 ps.
     - serious
     - Derive the tile's 50 ps from its parts (step residue, spread inside a
       branch, the change from placement to extraction) and measure it on a
       routed, extracted tile with the new tree before the slice is built
       on it.
     - ``make flat-timing`` on the routed slice at SS and FF.
       ``make tile-view-check`` carries the tile's range into its view but
       holds it to no limit. The 80 ps aim and the tile's 50 ps are checked
       by nothing.
   * - 3
     - The specification gives two values for the same quantities. The
       tile's insertion is at most 210 ps in section Tile floorplan and
       clocking and 250 ps in the insertion split. The trunk mismatch is
       30 ps in section Port budgets of the tile, where it sets the 73 ps
       left to a side-channel buffer, and 20 ps in the skew split. The
       routed trunk's 26 ps fits the first and breaks the second, so a
       block-column path into a tile whose pin is 26 ps early is within its
       budget while the skew aim is missed.
     - minor
     - One value each, taken from the routed trunk and an extracted tile.
     - Sign-off's slack check for the block-column ports and
       ``make flat-timing`` for the skew. Neither reads the split.
   * - 4
     - The end regions' delay lines are set once, in the clock tree stage,
       against tile pin arrivals estimated on open M7 tracks, 206 ps at
       every pin. Routed alone, the trunk gives 210 to 236 ps
       (``build/h_trunk``), so on the routed slice each region is early by
       the mean of that shift. The two entry nets, from each BUFx4 tap to
       its region's delay line, are not among the nets that the route stage
       routes first and holds, because ``slice_cts.tcl`` writes the
       ``clock_trunk_nets`` property before it adds them. They route with
       the other nets and may take M5 (0.172 fF/um) or a crowded track where
       the stage assumed an open M7 track (0.085 fF/um). The north entry
       runs from ``y(6) + p/2`` past tile 7 into the north region and half
       across the slice, about 170 um, and the south one about a pitch
       less, so the two regions move by different amounts. The plan's 6 ps
       for the end regions covers only a line one step off. The open item
       ``slice_clock_skew`` (Review of the plan, case 3) shows how far such
       an offset goes, 67 ps at SS in run S5, though from another cause.
     - serious
     - Add the entry nets and the delay-line nets to the trunk's routed set,
       or set the lines again from extracted arrivals after routing, and
       give the end regions' allowance for the routed case.
     - ``make flat-timing`` on the routed slice at SS and FF. The 6 ps
       allowance itself is checked by nothing.
   * - 5
     - Both levels balance at SS only. The tile's branches are set from
       slow-corner arrivals, the end regions' lines from the SS arcs of the
       tile's view and the slow-corner pin arrivals, and the insertion and
       skew split is given at SS alone. The matched paths are built
       differently: a ring branch carries a string of BUFx2 steps, the
       fence branch an ICGx5, and the north region a long wire behind a
       BUFx4. Sign-off times FF with minimum RC, where wire and cell delays
       shrink by different factors, so a match at SS leaves an offset at FF
       that no budget covers. The limit of 100 ps holds at FF as well, and
       run S5 measured 102.7 ps there.
     - serious
     - Give the split at FF too, and set the steps and lines against the
       worse corner or hold each corner to half the margin.
     - ``make flat-timing`` at FF on the routed slice, and sign-off's slack
       check for hold at FF.
   * - 6
     - The north entry net of case 4, about 170 um long, is driven by a
       BUFx4. The plan keeps a BUFx12f's straight span to 150 to 180 um
       because its slew grows to 105 ps at 250 um, and gives no slew for the
       weaker tap. The slew at the first delay step at SS is not derived,
       and the region's arrival depends on it.
     - minor
     - Drive the entry with a trunk-sized buffer, or derive the tap's span
       and slew.
     - Sign-off's electrical check (slew against the Liberty and SDC
       limits).
   * - 7
     - The trunk's spans are not derived for the tile that the plan now
       sizes. The text gives ``2p`` as 172 um, so ``p`` is 86 um, but the
       T8 die is 79.920 um tall, and with the 4.128 um channels of run S1
       the pitch is about 84.05 um and ``2p`` about 168 um. The 172 um fits
       a tile 82.08 um tall, which is the core of run T2 with the die's four
       rows on each side. The riser of 309 um, the trunk's arrival table and
       the channel table of run S1 therefore describe the earlier outline.
       The sentence that introduces the arrival table names a build folder
       in place of a run. No limit fails, because shorter spans are faster.
     - minor
     - Take the spans, the riser and both tables again from a slice built on
       the T8 tile.
     - ``make channel-check`` for the outline and channels, and the slice
       clock stage's report for the trunk. The arrival table is renewed only
       by a new trunk run.
   * - 8
     - The plan counts 16 SLVT clock buffers in the slice besides the end
       regions' trees, while the slice stage builds nine BUFx12f stages
       (with one riser repeater), two BUFx4 taps, two BUFx16f region roots
       and two delay lines whose length each run sets. The tile's SLVT count
       is not given at all, although every clock gate, every clone, every
       tree buffer and every delay step is now SLVT. A share near 25% is
       not plausible, but it rests on no figure.
     - minor
     - Give both counts from the built databases.
     - ``make slvt-check``.

The review found no fault in the sizing arithmetic, which reproduces every
value of the T8 table from ``A`` and ``A_X``, or in the domains of the clock
cells beside and below the XB gate with VDD_XB off. Every delay step of a
fence branch joins the fence group, and always-on cells found in the fence
are moved out before legalisation. Scan shift uses the same tree with every
gate enabled. The kit's DRC deck checks the VT layers of SLVT cells placed
beside other cells only for overlap, and the kit's cells draw those layers
to their boundary. The insertion limit keeps a wide margin: with the routed
trunk's 236 ps, the tile may take up to 330 ps before 1.05 (A_max + T_max)
reaches 595 ps.

Review of the spare cells and metal-only changes
------------------------------------------------

The spare-cell plan and the metal-only change flow were reviewed against the
requirements before the first recorded layout run with spares, on a trial
placement of the tile. The review looked for faults at the domain boundary,
in scan, in the clamps and in timing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 31 27

   * - no.
     - failing case
     - severity
     - fix as built
     - covered by
   * - 1
     - The slice drill first gated the column end's link register itself.
       That register also writes the turn-back FIFO
       (``incoming_valid & turn_back``), so with turn-back enabled and a
       valid word every cycle no word was ever turned back and the drop
       counter stayed at 0. equiv and rtl passed, because the netlist
       matched the patched RTL, and the change's sign-off runs no bench.
     - serious
     - The drill gates only the end tile's copy of the valid
       (``tile_in_valid = incoming_valid & ~turn_back``): one AND2 takes
       over the tile's valid pin at each end.
     - equiv and rtl of the slice drill against its patched RTL. The
       change's sign-off now runs the bench too, which follows the
       specification and so fails on the drill's function (run E4, 8 of 16
       runs), as it must while the specification is unchanged.
   * - 2
     - With 16 islands in the fence and 16 in the ring (1.75% of the
       tile's cell area) counted in the sizing pass, the fence becomes
       52.272 x 52.380 um and the die 80.352 x 80.460 um, 6,465 um2,
       over the outline goal of 6,450 um2. 12 and 12 islands give 6,456.
       The trial placement used the old outline and did not show it.
     - serious
     - 9 islands in the fence and 12 in the ring (1.1%), counted in the
       sizing pass.
     - Sign-off's goals check (``die_area_um2``) and ``make tile-check``
       (spare count and share, utilisation).
   * - 3
     - A change's sign-off runs with ``--only``, so its verdict is partial
       and it leaves out crossings, power and IR. The power-down and scan
       shift simulations are not run on the changed netlist.
     - serious
     - Kept as a partial run of the checks a metal change can break, as
       stated in the specification. A change that reaches silicon needs a
       whole run of its variant with the specification, the bench and the
       own simulations brought up to the change first.
     - Not covered for the drills: their function departs from the
       specification on purpose.
   * - 4
     - The south end region's islands alternate ``clk`` and ``pclk`` flops,
       and the mapping stage matched a flop by function and power domain
       only. A new ``clk`` bit near the middle of the south region would
       take a ``pclk`` spare.
     - medium
     - A new flop names its clock by a register's clock pin, and only a
       spare flop whose clock traces to the same port is taken. A flop that
       names no clock stops the stage.
     - Mapping stage (``flow/scripts/eco_spares.tcl``). Not exercised by a
       drill, since neither drill takes a flop.
   * - 5
     - A spare flop taken by a change stays off the chains, so the new bit
       is not scan-tested, and 21 spare flops in each tile and 8 in the
       slice are flops on no chain.
     - medium
     - Untaken spare flops are named as spares in the scan check and do not
       count as flops off the chains. A taken one is stated as not
       scan-tested in the specification.
     - ``make checks-scan-tile`` and ``checks-scan-slice`` report the spare
       flops apart. Stitching a taken flop is not implemented.
   * - 6
     - A change to a fence output ahead of its clamp is refused, since the
       gate's load (the clamp) is on VDD and its input on VDD_XB. After the
       clamp, an OR-type or inverting gate would break the clamp's value
       while VDD_XB is off.
     - minor
     - Stated as a rule of the mapping stage in the specification: such a
       change needs a new placement, or a gate after the clamp that keeps
       the clamp's value.
     - The power-down simulation on a changed netlist would show a broken
       clamp value. Not run on the drills, which touch no clamp.
   * - 7
     - The detailed router, given the routed database, ripped up and
       rerouted nets that the change did not touch, among them the end
       regions' clock nets (run E2), and the tile's stage had fallen back
       to routing every wire again (run E1, 9,510 via changes on M1).
     - serious
     - The touched nets are routed in a scratch database in which every
       other signal net is held as fixed special wiring, and their wiring
       is copied back by name.
     - Runs E3 and E4: sign-off's rerouted-net count equals the touched
       nets (5 and 10), and the clock tree item passes.
   * - 8
     - Against held wiring the router did not judge corner spacing on M2
       and M3, and ended clean where sign-off's routing and DRC checks then
       found two misses in the tile and four in the slice.
     - serious
     - The router's rule check runs on the change's box in the spliced
       database, and each new marker on a changed net becomes a blockage
       for a second routing round.
     - Runs E3 and E4 (round logs in the run record), sign-off's routing
       and DRC checks.
   * - 9
     - A V1 via's bottom pad is 22 nm tall and a pin's horizontal part 18
       nm, so a pad there overhangs the pin by 2 nm at each side and the M1
       mask changes. Sign-off's base-layer check on M1 names every touched
       net with a new V1 via.
     - serious
     - Open. The names are not excepted. Keeping M1 exactly needs V1 vias
       in the base layout on the spares' pins and the touched nets' other
       pins kept on their access points.
     - The splice step counts the pads (E3: 47 inside a pin and 10
       overhanging; E4: 53 and 12) and fails on any M1 wire or pad off a
       pin (``make eco-footprint-case``).

Review of the grade 2 plan
--------------------------

The section Grade 2 (1.20 GHz) of the specification was reviewed against the
requirements and the grade's targets before the first grade-2 placement. The
review re-timed the released tile (run T9) at 833 ps with the grade-2
constraints, and looked for faults in the port budgets, in hold with SLVT
cells, in the IR drop split and in the clamps' timing in ``func`` and
``func_xboff``. SLVT on every cell of every near-failing setup path left the
tile's hold at FF at +8.7 ps and its port holds at 12.2 ps or more, and the
current budget, the IR split and the outline recomputed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 31 27

   * - no.
     - failing case
     - severity
     - fix as built
     - covered by
   * - 1
     - With the scan pins at 487 ps (318 ps inside the tile), the clamp
       enable from ``clamp_open`` through the scan-exit clamp to
       ``scan_out[1]`` arrived at 607.2 ps against 513.5 ps on T9 (-93.6
       ps), worse than the plan's stated worst path. SLVT on every cell of
       it but the register and the clamp left -32.8 ps, since most of the
       delay is the enable tree's wire and load, so the plan's closure by
       threshold steps alone did not hold.
     - serious
     - No exception is taken. The path stays single-cycle, and the scan
       pins are listed as a class of their own in the tile's reports.
       Repair after the clock tree, which first sees the stitched chains,
       gives the scan-exit clamps' OR gate a branch of its own off the
       enable tree (grade-2 run T10: -0.7 ps after the tree, +0.2 ps at
       global route), and the tile ECO may step the enable's register from
       RVT to LVT (T10: +29.3 ps at sign-off; T12: every output at
       +39.1 ps or more).
     - Sign-off's slack item of the grade-2 tile in ``func``; the class
       report of each stage (``*_timing.rpt``, ``3_place_classes.rpt``).
   * - 2
     - The slice counts port budgets from the mean of early and late clock
       arrival, so a tile launching on the late trunk is about 17 ps later
       again. At the full 30 ps trunk mismatch that the split allows, a
       west or east output needs 400 + 26 + 30 + 16.9 = 472.9 ps against
       833 - 28 - 333 = 472 ps. Flat timing printed the trunk mismatch
       against its 30 ps budget but did not fail on it.
     - minor
     - Flat timing fails a trunk mismatch over 30 ps and an end-region
       offset over 20 ps, in both grades. The measured mismatch (7.8 ps at
       SS in grade 1) leaves the 17 ps. Flat timing times the real port
       paths, so a late tile shows as port slack.
     - ``make flat-timing`` in each grade; ``make flat-timing-trunk-case``
       (tile 3's clock behind six buffers, 152.0 ps) fails the trunk item.
   * - 3
     - The grade-2 slice configuration fed the IR analysis at the grade-1
       bump sites, written for the 92.808 x 694.710 um outline. On the
       grade-2 outline the pads move by up to 2.15 um, so feed points fall
       off their pads.
     - minor
     - The bump map and the feed points of grade 2 are written from the
       grade-2 slice floorplan into ``views/grade2`` and its
       configuration.
     - ``make bump-check GRADE=2`` (every feed point wholly under a pad of
       its net).


Review of the APB crossing across a core reset
----------------------------------------------

A fault in the released slice (row 1) changed the clock crossing and the
interface's reset rules. The new rules in the specification and the interface
document were then reviewed against the requirements and the RTL, with a core
reset of legal length placed at every point of reads and writes, back-to-back
accesses, two resets close together, a core reset with an APB reset, COMMAND
writes, a slow ``clk`` and power-on, worked cycle by cycle in both clocks with
the synchronisers resolving early and late. The bound of ten ``pclk`` edges on
an access, the ``pwr_ack`` latency and the tiles' control latency held against
the RTL. Rows 2 to 5 were in the documents alone. The first mend repeated
writes that ended after ``rst_n`` fell, which the power-down simulation on the
final netlists failed (row 6), and the crossing was changed again. Rows 7 to
10 come from a review of that second change, with ``rst_n`` placed at every
phase of both clocks in RTL simulation steps of 0.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 31 27

   * - no.
     - failing case
     - severity
     - fix as built
     - covered by
   * - 1
     - A CONTROL write of node 9 with ``rst_n`` low for 8 cycles from 22.3 ns
       after its setup phase: the core performed the write, the reset cut
       the acknowledge to a pulse that the ``pclk`` synchroniser caught, and
       ``pready`` answered OKAY after the core had entered reset, while the
       register read its reset value afterwards. A missed pulse instead
       performed the request again after its own ``pready``.
     - serious
     - ``pready``'s register and the raise of a request stop at the fall of
       ``rst_n``, through the asynchronous output of the slave's own
       synchroniser of ``rst_n``, and the core enters reset more than one
       ``pclk`` period later. From the
       second ``pclk`` edge the slave withdraws its request until the core
       has left reset, then performs the access. The ``clk`` side keeps a
       raised acknowledge until the request falls (specification, section
       Configuration and readback).
     - Slice bench ``+test=core_reset``: core resets of 8 and 60 cycles swept
       one ``clk`` cycle at a time over three writes, at 0.943 and 0.833 ns,
       and a check in every slice run on ``pready`` after ``rst_n`` falls.
   * - 2
     - The interface said that every write answered after the core entered
       reset is in effect after it. A power-up COMMAND accepted in OFF and
       held by the reset is performed again in WAIT_UP, refused, and the
       sequencer stops in POWERED.
     - minor
     - The rule names the exception, as the Power sequencer section does.
     - Not covered: the sweep uses power-down commands only.
   * - 3
     - The interface gave no bound on an access held by a core reset.
       A write to node 8 with an 8-cycle reset ended 45 ns after it would
       have without the reset.
     - minor
     - The interface bounds it from the rise of ``rst_n``: the fourteenth
       ``pclk`` edge.
     - Not covered by a bench check (at most the eleventh edge in the
       twelve slice runs at either grade).
   * - 4
     - The interface and the specification said that ``pwr_req`` is set low
       only by ``por_n``, but every power-down lowers it.
     - minor
     - Of the resets, only ``por_n`` clears it.
     - Slice bench ``+test=power``.
   * - 5
     - The specification's reset table gave the entry edge of a core reset
       without the case of a late synchroniser, and named four unscanned
       flops where there are now six.
     - minor
     - Both corrected.
     - ``make checks-scan-slice``.
   * - 6
     - The locked power-down simulation of the slice failed on S11 and S12
       (3 errors). A COMMAND answered at the second or third ``pclk`` edge
       after ``rst_n`` fell, before the core entered reset, was repeated
       after the reset, so the sequencer left POWERED after the testbench
       had seen the access end and read its state.
     - serious
     - No response from the first ``pclk`` edge after the fall and the core's
       entry two cycles later (row 1), so an access ends either before the
       core enters reset, and is not repeated, or after it has left reset.
       The repeat is gone.
     - ``make checks-power-down-slice`` on the final netlists; slice bench
       ``+test=core_reset``, which expects a write answered before the core
       entered reset to be undone by it.
   * - 7
     - A request raised at the second ``pclk`` edge after ``rst_n`` fell,
       before the slave saw the reset, reached the core after an 8-cycle
       reset had ended and was performed. The slave then withdrew it and
       raised it again, so it was performed twice: a power-up from OFF
       ended in PSLVERR at grade 2 when ``rst_n`` fell up to 2.25 ns after
       the edge of the setup phase.
     - serious
     - The raise takes the synchroniser's asynchronous output, in the
       request's register alone.
     - Slice bench ``+test=core_reset``: 8-cycle core resets swept over a
       power-up from OFF, which fails a PSLVERR when ``pwr_req`` stayed low
       until the core entered reset (3 errors at 0.833 ns before the fix).
   * - 8
     - With the core's entry 13 ``clk`` periods after the fall (10.8 ns at
       grade 2), a ``pready`` at the second edge could come after the entry
       if the path from ``rst_n`` to ``pready``'s register were up to
       0.8 ns longer than the one to the ``clk`` synchroniser, which the
       constraints allow.
     - minor
     - A fifth retiming flop on ``clk``: the entry takes more than 14
       periods (11.7 ns at grade 2).
     - Not covered by simulation (zero-delay); the margin is derived in the
       specification, section Configuration and readback.
   * - 9
     - The specification said that ``pready``'s register has a whole
       ``pclk`` cycle to settle; the master samples it through the 5 ns
       output budget.
     - minor
     - Text corrected.
     - None needed.
   * - 10
     - The interface said that an APB reset ends an access without a
       response; ``pready`` can still rise at the first two ``pclk`` edges
       after ``presetn`` falls.
     - minor
     - The interface and the specification state the window.
     - Not covered: slice bench ``+test=apb_reset`` places APB resets at
       random points of accesses but does not check the window.
