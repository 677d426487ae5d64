Eland-RT interface
==================

This is what is seen at the ports and registers of the routing tile
(``eland_tile``) and of the slice (``eland_rt``). Cycle numbers count ``clk``
cycles. "Cycle c" is the clock period that ends with rising edge c, and a
value "in cycle c" is the value that a register samples at that edge. ``Q``
stands for ``SEGMENTS / 4``, the fallback segments on one side of a tile.

Stream and segment numbering
----------------------------

Every stream is 64 data bits and a valid bit. The crossbar numbers its eight
inputs and eight outputs the same way.

========= ================ ==================
index     input            output
========= ================ ==================
0, 1, 2   west stream 0-2  west stream 0-2
3, 4, 5   east stream 0-2  east stream 0-2
6         north            north
7         south            south
========= ================ ==================

Stream ``i`` of a three-stream side uses bit ``i`` of ``*_valid`` and bits
``64i+63:64i`` of ``*_data``.

Outgoing fallback segment ``g`` (0 to ``SEGMENTS - 1``) lies on side
``d = g / Q`` (0 west, 1 east, 2 north, 3 south) at position ``p = g mod Q``,
and drives bit ``p`` of that side's ``*_seg_out``.

Tile ports
----------

=========================== ===== ========= ==========================================
port                        dir   width     use
=========================== ===== ========= ==========================================
``clk``                     in    1         core clock
``tile_id``                 in    3         position in the column, tied at the slice
``w_in_valid``              in    3         west stream inputs
``w_in_data``               in    192
``w_out_valid``             out   3         west stream outputs
``w_out_data``              out   192
``w_seg_in``                in    Q         west segment inputs
``w_seg_out``               out   Q         west segment outputs
``e_*``                                     as ``w_*``, east side
``n_in_valid``              in    1         stream from the tile above
``n_in_data``               in    64
``n_out_valid``             out   1         stream to the tile above
``n_out_data``              out   64
``n_seg_in``, ``n_seg_out`` in,   Q         north segments
                            out
``s_*``                                     as ``n_*``, south side
``chain_in_count``          in    4         control chain from the south
``chain_in_reset``          in    1         core reset, active high
``chain_in_xb_reset``       in    1         VDD_XB domain reset, active high
``chain_in_xb_clock_on``    in    1         VDD_XB clock enable
``chain_in_clamp_open``     in    1         clamps open (pass)
``chain_in_req_valid``      in    1         configuration request
``chain_in_req_write``      in    1
``chain_in_req_node``       in    4
``chain_in_req_word``       in    6
``chain_in_req_data``       in    32
``chain_out_*``             out             the same fields, to the north
``resp_in_valid``           in    1         response chain from the north
``resp_in_error``           in    1
``resp_in_data``            in    32
``resp_out_*``              out             the same fields, to the south
``scan_en``                 in    1         scan shift enable
``test_mode``               in    1         test mode
``scan_in``                 in    4         chains 0 and 1 on VDD_XB, 2 and 3 on VDD
``scan_out``                out   4
=========================== ===== ========= ==========================================

West and east ports sit on their own sides. North and south ports, the chain
and the response chain sit on the north and south edges, with each north pin
at the same x as its south counterpart (``n_out_*`` over ``s_in_*``,
``n_in_*`` over ``s_out_*``, ``n_seg_out[p]`` over ``s_seg_in[p]``,
``n_seg_in[p]`` over ``s_seg_out[p]``, ``chain_out_*`` over ``chain_in_*``,
``resp_in_*`` over ``resp_out_*``, ``scan_out[i]`` over ``scan_in[i]``).
``clk`` is at the middle of the south edge. ``tile_id``, ``scan_en`` and
``test_mode`` are on the south edge.

Slice ports
-----------

====================== ===== ========== ================================================
port                   dir   width      use
====================== ===== ========== ================================================
``clk``                in    1          core clock, 0.943 ns
``rst_n``              in    1          core reset, asynchronous, active low
``por_n``              in    1          power-on reset, asynchronous, active low
``slot_sync``          in    1          slot phase, timed to ``clk``
``pclk``               in    1          APB clock, 10 ns
``presetn``            in    1          APB reset, asynchronous, active low
``psel``               in    1          APB3
``penable``            in    1
``pwrite``             in    1
``paddr``              in    12
``pwdata``             in    32
``prdata``             out   32
``pready``             out   1
``pslverr``            out   1
``pwr_req``            out   1          VDD_XB request to the power manager
``pwr_ack``            in    1          VDD_XB acknowledge, asynchronous
``scan_en``            in    1
``test_mode``          in    1
``scan_in``            in    6          chains 0, 1 VDD_XB on clk; 2, 3, 5 VDD on
                                        clk; 4 VDD on pclk
``scan_out``           out   6
``w_in_valid``         in    24         tile k stream i at bit 3k+i
``w_in_data``          in    1536       tile k stream i at bits 64(3k+i)+63:64(3k+i)
``w_out_valid``        out   24
``w_out_data``         out   1536
``w_seg_in``           in    8Q         tile k position p at bit Qk+p
``w_seg_out``          out   8Q
``e_*``                                 as ``w_*``, east side
``n_in_valid``         in    1          incoming north column-end link
``n_in_data``          in    64
``n_out_valid``        out   1          outgoing north column-end link
``n_out_data``         out   64
``n_seg_in``           in    Q          north column-end segments
``n_seg_out``          out   Q
``s_*``                                 as ``n_*``, south column end
====================== ===== ========== ================================================

The block-column ports of tile k connect straight to its west and east
ports. Tile k's north stream and segments connect to tile k+1's south ones.
Tile 0's south side and tile 7's north side connect through the column-end
units.

Resets
------

``rst_n`` must stay low for at least 8 ``clk`` cycles, ``presetn`` for at
least 4 ``pclk`` cycles, and ``clk`` and ``pclk`` run while they are low.
At power-on, ``rst_n``, ``por_n`` and ``presetn`` are low together for at
least 8 ``pclk`` cycles (80 ns), so that every reset has reached its logic
before any is released, and ``por_n`` is released no later than ``rst_n``.
With shorter pulses the APB side can still hold an unknown request when the
core leaves reset, and ``pwr_req`` can load an unknown value. ``por_n`` only sets
``pwr_req`` low. ``rst_n`` and ``presetn`` each
pass an asynchronous-clear synchroniser of two stages and then ordinary
registers, five for ``rst_n`` on ``clk`` and two on ``pclk``, so both
assertion and release reach the logic aligned to the clock.

Every control chain node (tiles 0 to 7 and the north unit as node 8) and all
core logic of the south region enter and leave reset in the same cycle. If
``rst_n`` is first sampled low at rising edge t, the first cycle in reset is
the one that ends with edge t+14. If ``rst_n`` is first sampled high at edge
t, the first cycle out of reset is the one that ends with edge t+16. A
tile delays ``chain_in_reset`` by ``9 - tile_id`` cycles: its local reset in
cycle c is ``chain_in_reset`` in cycle ``c - 9 + tile_id``.

A core reset alone (``rst_n``):

- clears the fallback selects and segment registers, the column-end FIFOs,
  weights, turn-back enables and drop counters, and the slot counter;
- closes the clamps, asserts the VDD_XB reset and stops the VDD_XB clock in
  every tile, so every stream output is invalid with zero data;
- leaves ``pwr_req`` unchanged, and the power sequencer resumes from the
  handshake it finds (see Power sequencer);
- holds an APB access in flight, or one that starts during the reset, with
  ``pready`` low until the reset has ended, and then performs it.

The APB slave has its own synchroniser of ``rst_n`` on ``pclk``, whose
output falls as soon as ``rst_n`` does. It stops ``pready``'s register and
the raising of a request, so neither a response nor a new request comes
from the first rising edge of ``pclk`` after the fall. An access in flight
can therefore still end at that first edge, with a response taken at the
edge before the fall, or at the second edge if ``rst_n`` falls within the
setup time of ``pready``'s register before the first. Either ends before the
core enters reset, which takes more than 14 ``clk`` periods from the fall
of ``rst_n`` (13.2 ns at grade 1, 11.7 ns at grade 2), longer than the 10 ns
``pclk`` period. Such an access was performed before the core entered
reset, which then undoes a write to a register that it clears, and a read
returns data read before the reset.

The slave sees the core reset through that synchroniser at the second or
third rising edge of ``pclk`` after ``rst_n`` falls, and holds its accesses
from then until the core has left reset. An access that has not ended by
then is performed after the reset, reads included, and ends with the
response of that performance. So ``pready`` does not end an access while the
core is in reset, and every write answered after the core entered reset is
in effect after it, except a COMMAND that the sequencer refuses when it is
performed again (see Power sequencer).

An APB reset alone (``presetn``) ends the APB side of an access in flight.
``pready`` can still rise at the first two rising edges of ``pclk`` after
``presetn`` falls (the third if its synchroniser resolves late). A write whose request had already reached
the core domain completes there. Core state is not changed by ``presetn``.

Crossbar
--------

Each of the eight outputs has a slot table of 16 entries. An entry is four
bits: bit 3 enables the slot and bits 2:0 give the input index.

Slot phase. At a tile, the slot of a word presented at any stream input in
cycle c is ``P(c) = chain_in_count(c - 1) + tile_id + 1`` (mod 16). At the
slice, the phase is set by ``slot_sync``: a pulse in cycle c makes
``P(c + 16) = 0``, and words presented in cycles ``c + 1`` to ``c + 15`` may
be switched by either the old or the new phase. Pulses closer than 16 cycles
act in turn: for each pulse in cycle c, words in cycles c+1 to c+15 may be
switched by the phase before it or after it, and the last pulse sets the
phase. A pulse that agrees with the phase changes nothing, so with pulses
every 16 cycles the word presented at a block-column input in each pulse
cycle is in slot 0. A pulse during a core
reset is lost, so a pulse is needed after every reset. With ``slot_sync``
low, the count runs from the reset: ``P = 0`` in the first cycle in which the
nodes are out of reset, and every tile has the same phase from 9 cycles
later. A word on ``s_in_*`` or ``n_in_*`` of the slice in cycle c reaches the
end tile in cycle c+1 and is in slot ``P(c + 1)``.

A word presented at input ``j`` in cycle c leaves output ``o`` in cycle
``c + 3`` if entry ``P(c)`` of output ``o``'s table is enabled with source
``j``. The output then carries input ``j``'s valid bit and data as
presented. If the entry is disabled, the output is invalid with zero data in
that cycle. Every input can feed any number of outputs in one cycle.

A slot-table write that reaches a tile's ``chain_in`` in cycle c changes the
table at the end of cycle c+1. Words presented in cycle c+2 or later use the
new entry, earlier words the old one. At the slice, the cycle is not known to
software, so a write to the entry in use takes effect for some slot period
within the access.

While the VDD_XB domain is in reset, off, or clamped, every stream output is
invalid with zero data. The crossbar's data registers have no reset. Their
valid bits, the select registers and the slot tables reset to 0 under the
VDD_XB reset, which acts only while the VDD_XB clock runs.

Fallback network
----------------

Each outgoing segment g (side d, position p) has a 4-bit select v. Its
candidate v is incoming segment ``(p + (v mod 4) * Q/4) mod Q`` of side
``v / 4`` (0 west, 1 east, 2 north, 3 south). The segment output is
registered: ``*_seg_out[p]`` in cycle c+1 is the chosen candidate in cycle c,
under the select in cycle c. A select write that reaches ``chain_in`` in
cycle c takes effect at ``*_seg_out`` from cycle c+3. Selects and segment
registers reset to 0 under the core reset. The fallback network works while
VDD_XB is off.

Control chain
-------------

Each tile registers every ``chain_in_*`` field once and drives it on
``chain_out_*``: ``chain_out_x`` in cycle c is ``chain_in_x`` in cycle c-1.
The tile uses its registered ``xb_reset``, ``xb_clock_on`` and
``clamp_open``, which take their reset values (1, 0, 0) under the tile's
local reset.

A request with ``req_valid`` set and ``req_node`` equal to the node's index
is for that node. The node answers exactly once: a request at ``chain_in`` in
cycle c gives ``resp_out_valid`` high in cycle c+3, with ``resp_out_error``
and ``resp_out_data``. In every other cycle, ``resp_out_*`` in cycle c is
``resp_in_*`` in cycle c-1. Response data is zero for writes and for errors.
The configuration master has one request in flight, so a node's own response
and one from above never meet.

Register map
------------

The APB address is ``paddr[11:8]`` node, ``paddr[7:2]`` word, and
``paddr[1:0]`` is ignored. All registers are 32 bits and all accesses are
32-bit. Bits not listed read as 0 and ignore writes. PSLVERR is returned and
nothing changes for an access to a word that the table does not list, and for
the cases in the last column. A read that ends in PSLVERR returns 0.

======= ==================== ===== ============================================= ======================================
node    word                 acc.  contents (reset value)                        PSLVERR also when
======= ==================== ===== ============================================= ======================================
0 - 7   0 - 15 SLOT          RW    output ``w/2``, slots ``8(w mod 2)`` to       the tile's VDD_XB domain is in reset
                                   ``8(w mod 2)+7``, slot s at bits              or clamped (the node's registered
                                   ``4(s mod 8)+3:4(s mod 8)`` (0)               ``xb_reset`` is 1 or ``clamp_open`` 0)
0 - 7   16 to 16 +           RW    selects of segments ``8(w-16)`` to
        SEGMENTS/8 - 1             ``8(w-16)+7``, segment ``8(w-16)+r`` at
        SELECT                     bits ``4r+3:4r`` (0)
8, 9    0 CONTROL            RW    bit 0 turn-back enable (0), bits 7:4
                                   weight of requester 0 (1), bits 11:8
                                   weight of requester 1 (1)
8, 9    1 DROPS              RW    bits 15:0 drops of requester 0, bits 31:16
                                   of requester 1 (0); a write clears both
10      0 STATUS             R     bits 2:0 sequencer state, 4 ``pwr_req``,      written
                                   5 synchronised ``pwr_ack``, 6 clamps open,
                                   7 VDD_XB reset, 8 VDD_XB clock on
10      1 COMMAND            W     1 power up, 2 power down; reads 0             the value is neither 1 nor 2, or the
                                                                                 state does not accept the command
11 - 15 none                                                                     always
======= ==================== ===== ============================================= ======================================

Node 8 is the north column-end unit and node 9 the south one. Node 10 is the
power sequencer.

APB slave
---------

The slave is APB3 with ``pready`` and ``pslverr``. A transfer starts with
``psel`` high and ``penable`` low, and its access phase lasts until
``pready`` is high. The number of wait states is not fixed, because the
request and the response cross between ``pclk`` and ``clk`` with a four-phase
handshake. At the rated clocks, with the core out of reset, an access ends by
the tenth rising edge of ``pclk`` after its setup phase begins. A core reset
holds an access until the fourteenth rising edge of ``pclk`` after ``rst_n``
rises at the latest. The first access after an APB reset, whose setup phase
can begin in the cycle in which ``presetn`` rises, ends by the thirteenth
rising edge of ``pclk`` after its setup phase begins.

``prdata`` and ``pslverr`` are zero except in the cycle in which ``pready``
is high, and ``prdata`` is zero in the cycle in which a write ends. A new
transfer cannot start before the last has ended, so two accesses are never in
flight.

Column-end units
----------------

Each column end has an incoming link (``s_in_*``, ``n_in_*``), an outgoing
link (``s_out_*``, ``n_out_*``) and segment retiming. The incoming link and
incoming segments are registered once before the end tile. The end tile's
segment outputs are registered once before the slice port, so
``s_seg_out`` in cycle c+1 is tile 0's ``s_seg_out`` in cycle c, and
``n_seg_out`` in cycle c+1 is tile 7's ``n_seg_out`` in cycle c, in every
cycle, in reset too.

The outgoing link has two requesters, each with a 4-entry FIFO. Requester 0
is the end tile's vertical stream output (tile 0 south, tile 7 north).
Requester 1 is a copy of the registered incoming link at the same end, while
the turn-back enable is set. A valid word is written to its requester's FIFO
at the end of the cycle in which it appears, unless the FIFO holds four words
at the start of that cycle. The word is then dropped and the requester's drop
counter counts it, saturating at 65,535. A DROPS write in the same cycle as a
drop clears the counter first and then counts the drop.

The arbiter keeps an owner (reset 0) and a count of words granted in the
owner's turn (reset 0). ``W(r)`` is requester r's weight, where a weight of 0
counts as 1. In each cycle, on the FIFO contents at the start of the cycle:

1. if the owner's FIFO is not empty and its count is below ``W(owner)``, the
   owner is granted and its count grows by one;
2. else if the other FIFO is not empty, it becomes the owner, is granted, and
   the count is 1;
3. else if the owner's FIFO is not empty, it is granted and the count is 1;
4. else nothing is granted.

Nothing is granted in a cycle in which the unit is in reset.

The granted word is read from its FIFO and appears on the outgoing link in
the next cycle. A cycle without a grant gives an invalid outgoing word with
zero data. Each requester's words leave in the order they arrived. A word of
the end tile in cycle d leaves the slice at the earliest in cycle d+2, and a
turned-back word on the incoming link in cycle c at the earliest in cycle c+3.

Power sequencer
---------------

The sequencer holds the VDD_XB rail through a four-phase handshake:
``pwr_req`` rises, then ``pwr_ack`` rises, then ``pwr_req`` falls, then
``pwr_ack`` falls. ``pwr_ack`` is synchronised to ``clk`` and is never reset.
Tile k applies a control k + 1 cycles after the sequencer changes it, through
the control chain, and every step waits at least 16 cycles. The sequencer
acts on a change of ``pwr_ack`` at the third rising edge of ``clk`` after it,
or at the fourth if the synchroniser resolves late.

============ ==== ========= ========== ========= ======== =============================================
state        code pwr_req   XB clock   XB reset  clamps   leaves when
============ ==== ========= ========== ========= ======== =============================================
OFF          0    0         off        1         closed   power up: to WAIT_UP
WAIT_UP      1    1         off        1         closed   ``pwr_ack`` high: to UP_RESET, or to POWERED
                                                          after a core reset
POWERED      2    1         off        1         closed   power up: to UP_RESET; power down: to DOWN
UP_RESET     3    1         on         1         closed   16 cycles: to UP_RELEASE
UP_RELEASE   4    1         on         0         closed,  reset released, 16 cycles, clamps open,
                                                 opening  16 cycles: to ON
ON           5    1         on         0         open     power down: to DOWN
DOWN         6    1         on, off    0, 1      closed   clamps close, 16 cycles, XB reset, 16 cycles,
                                                          clock off, 16 cycles, ``pwr_req`` low: to
                                                          WAIT_DOWN
WAIT_DOWN    7    0         off        1         closed   ``pwr_ack`` low: to OFF
============ ==== ========= ========== ========= ======== =============================================

A command that the state does not accept (power up outside OFF and POWERED,
power down outside ON and POWERED) ends in PSLVERR and changes nothing. A
power-up request while ``pwr_ack`` is still high after a power-down is
therefore refused until the sequencer reaches OFF.

Of the resets, only ``por_n`` clears ``pwr_req``. A core reset keeps its value, and
after the reset the sequencer starts from the pair (``pwr_req``, synchronised
``pwr_ack``): (0, 0) OFF, (1, 1) POWERED, (1, 0) WAIT_UP and then POWERED,
(0, 1) WAIT_DOWN. A handshake in progress when the reset came is so finished
before any command is accepted. While ``test_mode`` is high the ``pwr_req``
port is held high, so a scan shift cannot request power-down. Shifting starts
only once ``pwr_ack`` is high. After shifting, the ``pwr_req`` register holds
test data, so ``por_n`` and ``rst_n`` are held low for 16 cycles with
``test_mode`` still high before ``test_mode`` falls.

A COMMAND write that the core reset holds is performed after the reset (see
Resets), and again if the core had performed it before the reset came. The
second performance can be refused although the first took effect, and the
write then ends in PSLVERR: a power-up performed again while the sequencer
waits in WAIT_UP is refused in this way and leaves it in POWERED. A COMMAND
answered before the core entered reset is not performed again, and the reset
can leave the sequencer where the command had not yet taken it. Software
reads STATUS after a COMMAND error and after a core reset.

Slot-table accesses are refused while a tile's domain is in reset or clamped,
which includes every state but ON and the last 16 cycles of UP_RELEASE.
Software reloads the tables once STATUS reads ON. A slot-table write that
meets a power-down completes if it reaches the tile before the tile's clamps
close, and is refused otherwise. Fallback selects and column-end registers
can be accessed in every state.

Isolation
---------

Every signal that leaves the VDD_XB region passes one AND gate with the
tile's registered ``clamp_open``: the 520 stream output bits and the 32
slot-table readback bits. The exit of each VDD_XB scan chain passes one AND
gate with ``clamp_open`` or ``test_mode``, so shifting is not cut by the
clamp register, which is itself on a chain. The XB clock gate's test enable
is ``test_mode``.
