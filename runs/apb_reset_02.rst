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
