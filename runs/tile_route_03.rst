Tile rebuilt from synthesis, with the rtl fix and the new ECO
=============================================================

Run T6 rebuilt the tile from synthesis to GDS at 8 threads (``make
tile-final``) and ran its whole sign-off (``make tile-signoff
SIGNOFF_FLAGS=--record``). Two changes since run T5 led to it.

Registers stored inverted
-------------------------

Sign-off's ``rtl`` check of run T5 reported one output and 253 registers
that differ from the RTL, while ``equiv`` and the netlist benches passed:

.. code-block:: text

   fail outputs: 1 of 862 outputs differ from the RTL: resp_out_valid
   fail registers: 253 of 3173 registers' next states differ from the RTL:
        u_slot_seq.resp_out_valid, u_slot_seq.slot_data_q[0], ...

The tile's synthesis script legalised flops to reset-to-0 types only, so the
two registers that reset to 1 (``xb_reset_q`` and ``resp_out_valid``) were
stored inverted behind a QN output. The netlist was correct, but the check
pairs each flop with the RTL register of its name, and every register that
reads ``xb_reset`` followed it in the report. With set types allowed in
``dfflegalize`` the flops keep the RTL's polarity, and the check passes.

ECO
---

The ECO stage now buffers input ports whose wire to the first load is over
20 um on a path short of 5 ps at SS, swaps cells from RVT to LVT on paths
within those 5 ps, and adds a BUFx2 at any endpoint short of 7 ps of hold at
FF. Its sessions on this build:

.. code-block:: text

   func:        ports buffered: 7, setup round 0: 10 cells to LVT, hold buffers: 0
   func_xboff:  ports buffered: 9, setup round 0: 21 cells to LVT, hold buffers: 0
   apply:       edits applied 17 + 30, buffers added: 16, wires removed: 16
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

======================================= =========== ===========
figure (sign-off)                       run T5      run T6
======================================= =========== ===========
setup WNS at SS, ``func``               +1.4 ps     +5.9 ps
setup WNS at SS, ``func_xboff``         -0.7 ps     +4.6 ps
hold WNS at FF, every mode              -4.1 ps     +8.2 ps
``rtl``                                 fail        pass
max slew at FF                          pass        321.5 ps on 2 pins (limit 320)
clock insertion, skew at SS             235, 37 ps  236, 38 ps
IR drop VDD, VDD_XB, VSS                0.46, 0.54, 0.49 %   0.46, 0.53, 0.48 %
DRC, LVS, routing                       pass        pass
cell area                               3,391 um2   3,392 um2
======================================= =========== ===========

Every check passes but ``electrical``: two scan enable pins in the fallback
unit (``u_fallback/_22019_/SE`` and ``_22021_/SE``) see 321.5 and 321.1 ps
of slew at FF against the Liberty's 320 ps. They hang at the end of the
``scan_en`` buffer tree that timing repair built; the ECO does not yet mend
slew. The three rows stand in ``signoff/pending``.

Run T7: slew step in the ECO
----------------------------

The ECO's apply session then gained a slew step (1e41f1b): pins over 95%
of their Liberty limit at SS or FF are mended by a larger driver or by
moving the far loads to a new buffer, with a setup and hold guard. Run T7
reran the ECO and the final stage on T6's routed tile and the whole
sign-off. The step found one net, ``u_fallback/net4446``, a BUFx24 driving
43 scan enable loads over about 75 um of wire, and moved 25 of the loads
to a BUFx4f:

.. code-block:: text

   slew round 0: 1 nets with pins above 95% of the limit
   slew round 1: 0 nets with pins above 95% of the limit
   worst slew at fast: u_fallback/_22039_/SE 284.3 ps, 88.8% of its limit
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS eland_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

======================================= =========== ===========
figure (sign-off)                       run T6      run T7
======================================= =========== ===========
setup WNS at SS, ``func``               +5.9 ps     +3.8 ps
setup WNS at SS, ``func_xboff``         +4.6 ps     +4.6 ps
hold WNS at FF, every mode              +8.2 ps     +8.2 ps
max slew at FF                          321.5 ps    282.7 ps (limit 320)
verdict                                 OPEN        PASS
======================================= =========== ===========

``func`` setup fell by 2.1 ps with the data arrival of its path unchanged
(708.7 ps in a scratch run of the same ECO). Its port budget counts from
the register nearest the mean clock arrival, and in that scratch run two
registers 0.005 ps apart swapped places after the reroute.
