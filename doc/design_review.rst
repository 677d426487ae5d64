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
``design.json`` for the slice bench (``tb/eland_rt_tb.sv``), or the project's
own script. Where that test does not exist yet, the entry says so.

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
     - Tile bench ``+test=reset`` (local reset for every ``tile_id``). The
       slice run with a core reset in mid-traffic and an access to tile 7
       and node 8 in the first cycle after it is not written yet, because
       the slice bench does not exist yet.
   * - 2
     - Nine chain nodes share a 3-bit node index with eight codes. The north
       column-end unit's weights, turn-back enable and drop counters are
       either unreachable or alias tile 0.
     - serious
     - ``paddr[11:8]`` is a 4-bit node index. Nodes 0 to 7 are the tiles, 8
       the north unit, 9 the south unit and 10 the power sequencer, and 11
       to 15 end in PSLVERR (``eland_cfg_master``).
     - Tile bench ``+test=errors`` (requests for other nodes pass
       unanswered) and ``+test=readback``. The slice run that writes and
       reads back every register of nodes 8 to 10 and one word of every
       tile is not written yet.
   * - 3
     - End-region flops balanced to the tile clock pins get the clock one
       tile insertion (150 to 250 ps) before the tile flops. That breaks the
       100 ps skew limit and needs hold padding on every bit between an end
       region and a tile.
     - serious
     - The trunk's branches to the end regions add the tile's pin-to-flop
       insertion from its abstract. Skew is split 30 ps trunk, 50 ps tile and
       20 ps end regions. Not built yet: the slice clock tree script does not
       exist yet.
     - Flat timing script (insertion and skew over every flop of the slice at
       both corners): not written yet.
   * - 4
     - The VDD_XB scan chains leave each fence unclamped, so with the rail
       off and the domain forced unknown, ``scan_out`` of the slice goes
       unknown. A clamp driven only by the clamp register would cut the chain
       while that register shifts.
     - serious
     - Each VDD_XB chain exit passes an ``eland_iso_clamp`` enabled by
       ``clamp_open`` or ``test_mode`` (``eland_tile``), and shift runs with
       VDD_XB on. The chains themselves are stitched by the scan stage,
       which is not built yet.
     - Power-down simulation (``scan_out`` checked) and scan shift
       simulation: neither is written yet.
   * - 5
     - After a power-down lowers ``pwr_req``, a power-up requested at once
       finds the old ``pwr_ack`` still high, takes it as the acknowledge and
       opens the clamps while the manager may be removing the rail.
     - serious
     - Four-phase handshake. OFF is reached only once the synchronised
       ``pwr_ack`` is low, and power-up is accepted only in OFF or POWERED,
       otherwise it ends in PSLVERR (``eland_power_seq``).
     - Slice run with a power-up requested while ``pwr_ack`` is still high
       and a slow power manager model: not written yet.
   * - 6
     - A core reset alone resets the power sequencer, which lowers
       ``pwr_req`` at once, while tile 7's clamps close up to nine cycles
       later. The manager can remove the rail under open clamps.
     - serious
     - A core reset never changes ``pwr_req``. It closes every tile's clamps
       and holds the crossbar in reset, and the sequencer resumes from the
       handshake it finds (second review, case 1).
     - Slice run with a core reset while the rail is on and traffic flows,
       ``pwr_req`` steady and no unknown at a port: not written yet.
   * - 7
     - With the rail off or coming up, slot-table writes complete without
       error and are lost, and reads return zero. A write-and-verify reload
       fails without a sign, and a port accepts transfers while the logic
       behind it is in reset.
     - serious
     - The chain node refuses a slot-table access unless its registered
       ``xb_reset`` is 0 and ``clamp_open`` is 1, and APB returns PSLVERR
       (``eland_slot_seq``). STATUS gives the sequencer state.
     - Tile bench ``+test=errors`` (domain off, clamped, clock stopped,
       clamps opening and closing) and ``+test=power``. The slice run with a
       slot-table access in every sequencer state and in the first cycle of
       ON is not written yet.
   * - 8
     - ASAP7 has no scan flop with an asynchronous reset, so every
       asynchronously reset flop (1,024 fallback selects per tile among them)
       stays off the chains and full scan is lost.
     - serious
     - Every flop resets synchronously with the clock running. Only the four
       DFFASRHQNx1 stages of the ``rst_n`` and ``presetn`` synchronisers
       (``eland_reset_sync``) are asynchronous and unscanned, with the
       reason in the specification. Scan insertion is not built yet.
     - Scan shift simulation (every flop but those four on a chain) and
       four-state reset simulation: neither is written yet.
   * - 9
     - A ring 8 um wide holds about 1,130 to 1,400 um2 of VDD cells and
       runs at 60 to 69% while the fence runs at 41 to 46%, and repair adds
       most of its cells in the ring.
     - serious
     - Fence and ring are sized separately from the synthesised VDD_XB and
       VDD cell areas, each at 52%, which gives a ring of about 10 um at the
       planned size. Not built yet: the tile floorplan script does not exist
       yet, and the sizes wait for the first synthesis.
     - Tile utilisation and channel width script (fence and ring after
       placement) and the tile's global-route overflow: not written yet.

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
     - Slice run with a core reset in each phase of the handshake: not
       written yet.
   * - 2
     - During scan shift the request register carries test data, so
       ``pwr_req`` toggles at the port and the power manager can switch
       VDD_XB off in the middle of a test.
     - serious
     - The ``pwr_req`` port is the OR of the request register and
       ``test_mode``, so it stays high while ``test_mode`` is 1
       (``eland_power_seq``). Shifting starts only once ``pwr_ack`` is high,
       as the integration notes of the specification require.
     - Scan shift simulation (``pwr_req`` stays high throughout) and a slice
       run with ``test_mode`` high: neither is written yet.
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
       ``chain_in_count`` and ``tile_id``). The slice run that sets the phase
       with ``slot_sync`` and realigns it after a core reset is not written
       yet.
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
     - Sign-off timing in every mode, with no exception on a reset path, and the slice run with a core reset in mid-traffic in
       which every output drops in the same cycle: the run is not written
       yet.
