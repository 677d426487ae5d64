Hold into the tiles at grade 2, slice runs S15 and S16
======================================================

Run S14, grade 2's slice on the APB slave of ee4263b, passed sign-off with
hold at +1.5 ps, but flat timing missed hold at FF by 3.1 ps on 47 endpoints
in tile 0 (``runs/excerpts/flat_timing_S14.txt``). S15 and S16 repeat the
slice ECO of S13 and S14 with new hold rules, on the same routed databases:
the settings file changed, so synthesis ran again, and its netlist came out
byte-identical, so no later stage before the ECO ran.

Cause
-----

The ECO's trunk threshold swaps balance the tile pins at SS, and at FF they
left tile 0 21.5 ps after tile 4. Judged at SS and FF together in a scratch
session on S14's routed slice, the swaps leave 20.5 ps at FF, against 20.6
ps with the SS choice, and 14.2 ps at SS against 11.6. The FF spread is the
wire delay of the trunk's detoured lower half, which no swap changes, so the
swaps stay judged at SS.

The gap lies in the tile views. Timed with the views in the ECO's session,
the failing path reads +3.8 ps; flat timing reads -3.1 ps::

    views:  scan_in[2] -> u_tile0/scan_in[2]                          3.76 ps
            clk at u_tile0/clk 285.15 ps, view hold arc 85.99 ps
    flat:   scan_in[2] -> u_tile0/u_slot_seq/chain_out_req_data[0]   -3.1 ps
            clk at the register 419.6 ps, 47.6 ps of data path in the tile

The reference registers of the two sessions arrive within 1 ps of each
other (354.85 and 354.1 ps), so the tile's own clock path is about 6 ps
later in the slice than in its view. The views are written for one clock
slew at the ``clk`` pin (21 ps at FF), and the trunk gives the tile pins 37
to 80 ps at grade 2 (tile 0 74 to 79 ps). The ECO's 5 ps hold target was
meant to cover such a gap, but a round ran only while some path missed
outright: S14's second round found +1.8 ps and stopped.

Fix
---

Commit 0ca28b8 changes the slice ECO:

- A path that ends at a tile pin gets an allowance on top of the 5 ps hold
  target, 7 ps at grade 2 (``SLICE_ECO_TILE_HOLD_ALLOWANCE_PS``). At grade 1
  flat timing read hold better than the views (S13: +8.7 ps flat, +4.0 ps
  at sign-off), and the allowance is 0.
- A round runs while any hold path is more than 3 ps short of its target,
  the most that the reroute took from round 1's buffers in S14, and mends
  every path short of its target.
- The end regions aim at the tiles' mean register clock without the 5.5 ps
  offset, since flat timing agreed with the ECO's session within 2 ps on S13
  and S14. The trim kept S14's lines at grade 2 and chose 2 and 3 steps
  (south, north) at grade 1, against S13's 4 and 1.

A first grade-2 trial with the allowance but rounds still triggered by a
miss alone placed 226 hold buffers in round 1 and stopped. Flat timing then
passed the tile inputs (west +3.5, east +2.9, scan +4.5 ps) and read
-0.0 ps on ``s_in_data`` into the south column end, which the ECO had left
at +1.0 ps. Under the 3 ps rule that path goes through round 2.

ECO
---

================= ========== ========== ========== ==========
stage             S15 setup  S15 hold   S16 setup  S16 hold
================= ========== ========== ========== ==========
routed, ECO input -7.4 ps    -14.3 ps   -27.5 ps   -9.2 ps
round 1           +12.3 ps   +3.9 ps    +7.7 ps    +1.0 ps
round 2           none       none       +5.0 ps    +2.0 ps
sign-off          +12.3 ps   +3.7 ps    +6.0 ps    +2.4 ps
================= ========== ========== ========== ==========

S15's first round made the trim, 69 LVT swaps and 4 slew repairs, with no
hold buffer; its database is the same under both versions of the rules. In
S16 round 1 placed 226 hold buffers (76 endpoints missed), round 2 another
110, and round 3 found nothing 3 ps short. Each round took about 26 minutes
at 8 threads, most of it in detailed routing, and left no DRC marker.

Sign-off
--------

``make signoff`` with the record ran in clean clones of 0ca28b8, build
linked to the cache:

============================= ============ ============ ============ ============
figure                        S15          S13          S16          S14
============================= ============ ============ ============ ============
verdict                       PASS, 29     PASS, 29     PASS, 29     PASS, 29
setup at SS                   +12.3 ps     +14.7 ps     +6.0 ps      +6.0 ps
hold at FF                    +3.7 ps      +4.0 ps      +2.4 ps      +1.5 ps
IR VDD / VSS / VDD_XB         1.69 / 1.67  1.70 / 1.67  1.97 / 1.99  1.96 / 1.98
                              / 1.59%      / 1.59%      / 1.97%      / 1.97%
power at the workload         164.15 mW    164.21 mW    196.01 mW    195.88 mW
own cell area                 2,384.3 um2  2,396.4 um2  2,299.4 um2  2,277.5 um2
mutants (all, control)        26/30, 19/20 26/30, 19/20 26/30, 19/20 26/30, 19/20
============================= ============ ============ ============ ============

S15's worst setup path is tile 7's ``scan_out[1]`` to the slice port, and
its worst hold path ``s_in_data[29]`` into the south column end. S16's
are ``w_seg_in[317]`` into tile 4, as in S14, and ``s_seg_in[34]`` into the
south column end. S16 has 21.9 um2 more cell area and 0.13 mW more power
than S14, whose ECO differed only in its 300 fewer hold buffers.

Flat timing
-----------

Flat timing of both final netlists (``make static-check``, part of the
``make signoff`` runs; ``runs/excerpts/flat_timing_S15.txt`` and
``runs/excerpts/flat_timing_S16.txt``), worst slack in ps:

================ ========== ========== ========== ==========
mode, corner     S15 setup  S15 hold   S16 setup  S16 hold
================ ========== ========== ========== ==========
func SS          +10.0      +38.2      +19.7      +35.9
func FF          +195.8     +8.7       +196.6     +3.7
func_xboff SS    +20.6      +38.2      +19.7      +35.9
func_xboff FF    +244.1     +8.8       +194.6     +6.7
shift SS         +582.5     +38.2      +476.6     +35.9
shift FF         +758.6     +8.7       +651.4     +3.7
================ ========== ========== ========== ==========

S16's inputs into tile 0 now read +6.8 ps (west block column), +5.7 ps
(east) and +8.8 ps (``scan_in``) at FF in ``func``, against -1.1, -1.5 and
-3.1 ps in S14, and the south column-end inputs +3.7 ps against +1.0. The
clock figures are unchanged apart from the end regions: insertion 571.0 ps
(S15) and 569.6 ps (S16) at SS, skew 67.6 and 65.7 ps at SS, trunk mismatch
15.3 and 21.6 ps at FF, end-region offset +8.2 and -8.3 ps (S15), +14.2 and
-2.5 ps (S16) in ``func``.

Every other step of ``make signoff`` passed at both grades: scan trace and
flush, the power-down simulations of the tile and the slice on the final
netlists, four-state, bump map, SLVT, channels, UPF and the hand-off
(``runs/handoff_S15_manifest.txt``, ``runs/handoff_S16_manifest.txt``;
against S13 and S14 only the slice's GDS, SPEF, netlist and timing views
differ).

Not run on S15 and S16: ``signoff run --release``, the metal-only drills E3
and E4, and the review of extra DRC draws.
