APB responses stopped at a core reset, slice runs S13 and S14
=============================================================

The first mend of the APB crossing (runs S11 and S12) repeated a write that
ended in the four ``pclk`` cycles around the time the slave saw a core reset.
The locked power-down simulation of the slice failed on it at both grades
(3 errors). It resets the core in the step that a power COMMAND has just
started, and where the COMMAND's ``pready`` came at the second or third
``pclk`` edge after ``rst_n`` fell, still before the core entered reset, the
repeat moved the sequencer again after the testbench had seen the access
end and read STATUS::

    POWER-DOWN FAIL: STATUS reads 00000175 error 0 after 16 polls in cycle
    3153 (after-reset), expected 000000b2

The testbench is consistent only with a crossing in which no access ends
while the core is in reset, so that no write needs to be repeated.

Fix
---

Commits 58e33e1 and ee4263b change ``eland_apb``, ``eland_apb_cdc`` and
``eland_rt``:

- ``pready``'s register and the raise of a request take the output of the
  slave's ``rst_n`` synchroniser on ``pclk``, which falls as soon as
  ``rst_n`` does. No response and no new request come from the first
  ``pclk`` edge after the fall, and each register is the only one to take
  the asynchronous signal for its purpose. The slave takes a response in the
  cycle in which ``pready`` is high.
- Five retiming flops follow the ``clk`` synchroniser of ``rst_n`` (two
  before), so the core enters reset more than 14 ``clk`` periods after the
  fall, 11.7 ns at grade 2, against the 10 ns ``pclk`` period and up to
  833 ps of difference between the two ``rst_n`` paths.
- The repeat of writes is gone. An access that has not ended when the slave
  sees the reset is withdrawn and performed after the reset, as before.

The second commit mends two faults that a review of the first found (design
review, section Review of the APB crossing across a core reset, rows 7 and
8): a request raised at the second edge after the fall reached the core
after an 8-cycle reset and was performed twice, and the entry after 13
periods left no margin against the path difference that the constraints
allow.

The slice ECO's end-region delay lines are also set anew: both regions
together, at SS and FF, aimed at the tiles' mean register latency (written
beside each tile view) plus 5.5 ps, the difference measured between the ECO
session and flat timing on S11 and S12. S11 had missed the end-region
offset at FF (21.7 and 25.2 ps against 20 ps).

Benches
-------

The slice bench's ``+test=core_reset`` run now expects ``pready`` after the
fall of ``rst_n`` only at the first ``pclk`` edge and before the core's first
cycle in reset, a write answered before the core entered reset to be undone
by it and one answered after to be in effect, and a power-up from OFF swept
by 8-cycle resets to end without PSLVERR unless ``pwr_req`` rose before the
core entered reset. Each RTL with the bench's latencies set to its own:

=================================== ============================ ============================
RTL                                 0.943 ns                     0.833 ns
=================================== ============================ ============================
before the first mend (f32a932)     BENCH FAIL, 1,490 errors     BENCH FAIL, 1,915 errors
first mend (a62f67c)                BENCH FAIL, 11,472 errors    BENCH FAIL, 13,726 errors
58e33e1                             BENCH PASS                   BENCH FAIL, 3 errors
ee4263b                             BENCH PASS                   BENCH PASS
=================================== ============================ ============================

The error counts include the model's follow-on errors. The first mend fails
on writes repeated after an answer before the core entered reset, and on
``pready`` at the second to fourth edge. 58e33e1 fails at 0.833 ns on the
double performance of a power-up::

    ERROR cycle 215388 (179633300): power-up from OFF ends in PSLVERR
    although pwr_req stayed low until the core entered reset (rst_n low 8
    cycles from cycle 215263, -5 after the setup phase, pready at pclk edge
    10 after rst_n fell)

All twelve slice runs pass at both periods on ee4263b. The locked power-down
slice testbench, built on the RTL with an empty list of forced cells, fails
on the first mend (a62f67c) with 3 errors, as on the netlists of S11 and
S12, and passes on 58e33e1 and ee4263b (eight core resets, each meeting its
step). That RTL build only guided the work; the result is the simulation on
the final netlists below.

Measured over the eleven runs at the rated clocks with a copy of the bench
that records the pclk edges: an access out of reset ends by the eighth
``pclk`` edge after its setup phase at grade 1 and the seventh at grade 2
(the interface gives the tenth); an access held by a core reset ends by the
eleventh edge after ``rst_n`` rises (the interface gives the fourteenth). An
access right after an APB reset took eleven edges, which the interface
leaves open because it first waits for the request that the reset left.

Layout
------

Both slices were rebuilt from synthesis at ee4263b on the tiles of T9 and
T13 (unchanged), with the scripts of S11 and S12 and the new end-region
trim. A first pair of runs on 58e33e1 was stopped at the clock tree when
the review found the faults that ee4263b mends.

================= ========== ========== ========== ==========
stage             S13 setup  S13 hold   S14 setup  S14 hold
================= ========== ========== ========== ==========
clock tree        +3.9 ps    +7.6 ps    +14.3 ps   +10.9 ps
global route      -8.0 ps    +6.9 ps    -26.0 ps   +7.7 ps
routed, ECO input -7.4 ps    -14.3 ps   -27.5 ps   -9.2 ps
ECO, final        +14.7 ps   +4.0 ps    +7.7 ps    +1.8 ps
sign-off          +14.7 ps   +4.0 ps    +6.0 ps    +1.5 ps
================= ========== ========== ========== ==========

The ECO's first round mended 156 (S13) and 36 (S14) hold endpoints; the
second found nothing left. The end-region trim, in the ECO's own session,
against the tiles' pins plus their mean register latency:

=============== ================= ================= ==================
run             before the trim   after             flat timing, func
=============== ================= ================= ==================
S13 at SS       +27.8 ps          +9.3 ps           +9.5 ps
S13 at FF       +4.4 ps           -6.7 ps           -7.5 ps
S14 at SS       +49.1 ps          +12.4 ps          +14.3 ps
S14 at FF       +19.2 ps          -2.7 ps           -2.5 ps
=============== ================= ================= ==================

Lines went from 4 and 3 steps (south, north) to 4 and 1 in S13, and from 5
and 4 to 3 and 2 in S14. Flat timing agrees with the ECO's session within
2 ps, so the 5.5 ps aim, estimated from S11 and S12, puts the regions late;
the next run should aim at 0.

Sign-off (``make signoff``, clean clones of cf023dd, build linked to the
cache, record written):

============================= ============ ============ ============ ============
figure                        S13          S11          S14          S12
============================= ============ ============ ============ ============
verdict                       PASS, 29     PASS, 29     PASS, 29     PASS, 29
setup at SS                   +14.7 ps     +4.3 ps      +6.0 ps      +10.9 ps
hold at FF                    +4.0 ps      +4.1 ps      +1.5 ps      +1.5 ps
IR VDD / VSS / VDD_XB         1.70 / 1.67  1.72 / 1.68  1.96 / 1.98  1.95 / 1.97
                              / 1.59%      / 1.59%      / 1.97%      / 1.97%
power at the workload         164.21 mW    164.24 mW    195.88 mW    195.93 mW
own cell area                 2,396.4 um2  2,407.7 um2  2,277.5 um2  2,300.2 um2
mutants (all, control)        26/30, 19/20 26/30, 19/20 26/30, 19/20 26/30, 19/20
============================= ============ ============ ============ ============

S13's worst setup path is tile 7's ``scan_out[1]`` to the slice port, and
its worst hold path ``s_in_data[11]`` into the south column end. S14's are
``w_seg_in[317]`` into tile 4 and ``s_in_data[7]`` into the south column end.

Own checks
----------

Grade 1 passed every step of ``make signoff``: scan trace and flush, the
power-down simulations of the tile and the slice on the final netlists
(slice: 7,294 cycles, eight core resets each meeting its step, 64,764
always-on inputs, 890 words after power-up), four-state, bump map, SLVT,
channels, flat timing in every mode at SS and FF
(``runs/excerpts/flat_timing_S13.txt``) and the hand-off
(``runs/handoff_S13_manifest.txt``).

Grade 2 passed the same steps except flat timing
(``runs/excerpts/flat_timing_S14.txt``), which misses hold at FF::

    FAIL: hold WNS -3.1 ps, TNS -32.0 ps          (func, shift)
    FAIL: hold WNS -1.7 ps, TNS -1.7 ps           (func_xboff)

The 47 failing endpoints of ``func`` lie in tile 0: ``scan_in[2]`` into its
chain register, its crossbar input registers and one segment register. The
trunk's threshold swaps in the ECO balance the tile pins at SS (12.0 ps of
mismatch) but leave tile 0 21.5 ps after tile 4 at FF:

============ ======== ======== ======== ======== ======== ======== ======== ========
clk at tile  0        1        2        3        4        5        6        7
============ ======== ======== ======== ======== ======== ======== ======== ========
SS           356.2    353.4    349.2    344.2    344.3    345.3    349.1    355.0
FF           285.4    282.7    278.1    272.9    263.9    265.2    268.0    273.9
============ ======== ======== ======== ======== ======== ======== ======== ========

Sign-off, which reads the tile views, passes with +1.5 ps. The next slice
run should judge the trunk swaps at both corners, as the end-region trim
now does.

Flat timing now sets the tiles' case analysis before the slice SDC. Set
after it, the register that the SDC chose for its port budgets sat on a
gated VDD_XB clock in S12's ``func_xboff``, and every ``clk`` port path went
untimed. On S12's netlists the corrected order gives the west inputs
+24.5 ps and the north column-end inputs +14.6 ps at SS; S14 times every
interface in every mode, and ``make flat-timing-ports-case``, with the west
inputs cut off, fails as it must.

Not run on S13 and S14: ``signoff run --release``, the metal-only drills E3
and E4, and the review of extra DRC draws.
