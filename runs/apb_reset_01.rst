APB crossing across a core reset, slice runs S11 and S12
========================================================

A core reset reached only the ``clk`` half of the APB clock crossing. When
the reset came a few ``clk`` cycles after the core had performed a write, it
cleared the acknowledge after less than one ``pclk`` period. The two-flop
acknowledge synchroniser then caught the pulse or missed it by phase. Caught,
``pready`` answered OKAY for a write that the reset had undone; missed, the
request stayed up and the core performed it again after the reset, in some
cases after its own ``pready``.

Fix
---

Commit e135a5a changes ``eland_apb_cdc`` and ``eland_rt`` alone:

- ``rst_n`` gets a second reset synchroniser, on ``pclk``, with two retiming
  registers, and a ``clk`` flag that is set from the first retimed reset
  cycle until the south logic has left reset is synchronised to ``pclk``.
  While either is set, the ``pclk`` side withdraws its request and gives no
  response, and it raises the request again afterwards.
- The ``clk`` side keeps a raised acknowledge through the reset until the
  request falls, and it takes a request that was still up when the reset
  ended only after it has fallen and risen again.
- A write that ended in the four ``pclk`` cycles up to the one in which the
  ``pclk`` side saw the reset is sent again, without a response, before the
  next access. The request fields are taken from the bus when the request
  rises, and a request waits three ``pclk`` cycles after a write ends, so
  the write's fields are still in place when the repeat is decided.

The rules at the ports are in the interface document, section Resets: an
access can still end at the first four ``pclk`` edges after ``rst_n`` falls,
``pready`` stays low from the fifth edge until the core is out of reset, and
a write answered after the fall is in effect after the reset. The tile is
unchanged.

Bench
-----

The slice bench's ``+test=core_reset`` run now sweeps core resets of 8 and 60
cycles one ``clk`` cycle at a time over a CONTROL write of node 9, a select
write of tile 7 and a power-down COMMAND, and every run checks for
``pready`` after the window. Before and after the fix, from the bench's own
runs:

============================ ======================= =======================
RTL                          0.943 ns                0.833 ns
============================ ======================= =======================
before (f32a932)             BENCH FAIL, 217 errors  BENCH FAIL, 221 errors
after (e135a5a)              BENCH PASS, 493 trials  BENCH PASS, 546 trials
============================ ======================= =======================

The errors before the fix were lost CONTROL writes (72 and 78), lost select
writes (73 and 79), power-downs not in effect (70 and 64) and ``pready`` at
the fifth ``pclk`` edge of a 60-cycle reset (2 at 0.943 ns). The first at
0.943 ns::

    ERROR cycle 31751 (29973300): CONTROL of node 9 reads 00000110 after a
    core reset, expected the write 00000101 (rst_n low 8 cycles from cycle
    31643, 29 after the setup phase, pready at pclk edge 3 after rst_n fell in
    cycle 31746, out of reset from cycle 31664)

The run takes about 6 s at 0.943 ns and 8 s at 0.833 ns instead of under
1 s, which brings the twelve runs to about 26 s and 32 s of the 40 s budget.

Layout
------

The machine was new and its build folder empty, so both tiles were rebuilt
from synthesis by ``make tile-final`` at 8 threads. Their final netlists are
byte-identical to those of runs T9 and T13 (the SHA-256 in the release 1.2
manifests), and their sign-off runs gave T9's and T13's figures. The slices
were rebuilt from synthesis on the new RTL: S11 at grade 1 and S12 at grade
2, with the scripts and settings of S8 and S10.

================= ========== ========== ========== ==========
stage             S11 setup  S11 hold   S12 setup  S12 hold
================= ========== ========== ========== ==========
clock tree        -2.7 ps    +11.5 ps   +11.3 ps   +10.7 ps
global route      -3.3 ps    +7.7 ps    -26.3 ps   +6.6 ps
routed, ECO input -22.5 ps   -9.1 ps    -24.6 ps   -4.1 ps
ECO, final        +1.5 ps    +5.5 ps    +11.1 ps   +1.4 ps
sign-off          +4.3 ps    +4.1 ps    +10.9 ps   +1.5 ps
================= ========== ========== ========== ==========

Setup is at SS and hold at FF; the stage rows are the flow's own sessions.
The ECO's first round took 109 (S11) and 179 (S12) failing setup endpoints
and 58 and 23 failing hold endpoints to none.

Sign-off of both slices (``make signoff``, clean clone of e135a5a, build
linked to the cache, record written), against S8 and S10:

============================= ============ ============ ============ ============
figure                        S11          S8           S12          S10
============================= ============ ============ ============ ============
verdict                       PASS, 29     PASS, 29     PASS, 29     PASS, 29
setup at SS                   +4.3 ps      +14.4 ps     +10.9 ps     +7.8 ps
hold at FF                    +4.1 ps      +4.0 ps      +1.5 ps      +5.1 ps
IR VDD / VSS / VDD_XB         1.72 / 1.68  1.71 / 1.68  1.95 / 1.97  1.99 / 2.01
                              / 1.59%      / 1.59%      / 1.97%      / 1.97%
power at the workload         164.24 mW    164.27 mW    195.93 mW    196.24 mW
own cell area                 2,407.7 um2  2,396.8 um2  2,300.2 um2  2,325.5 um2
mutants (all, control)        26/30, 19/20 27/30, 19/20 26/30, 19/20 n/a
============================= ============ ============ ============ ============

The worst setup path of S11 is tile 7's ``scan_out[1]`` to the slice port
(+4.3 ps), and its worst hold path ``s_in_data[33]`` into the south column
end (+4.1 ps). S12's worst setup path is ``n_in_data[27]`` into the north
column end (+10.9 ps), and its worst hold path ``s_seg_in[16]`` into the
south column end (+1.5 ps), a thin margin that the next slice run should
widen.

Own checks
----------

In the same ``make signoff`` runs, four-state, the tile's scan shift and
power-down, the bump map, SLVT and channel checks, flat timing and the
hand-off ran as listed in the README (flat timing lines in
``runs/excerpts/flat_timing_S11.txt`` and ``flat_timing_S12.txt``). Grade 1's
flat timing failed at FF in every mode on the end regions' clock offset,
21.7 ps (``func``, ``shift``) and 25.2 ps (``func_xboff``) before the tiles'
mean against 20 ps, with 11.8 ps at SS; setup, hold, insertion (587.4 ps)
and skew pass. The ECO's delay-line steps were set at SS (south offset
32.0 ps, four steps to two). Two more steps failed:

- The slice's scan shift checks counted six flops off the chains against
  four allowed: the new synchroniser's two DFFASRHQN stages had no place in
  the count. The count was corrected at 6bb2463, and ``make
  checks-scan-slice checks-scan-slice-flush`` in clean clones of 6bb2463
  passed at both grades.
- The slice's power-down simulation on the final netlist failed at both
  grades with three errors (9,245 cycles, 921 words checked)::

      core reset 2: met the sequencer in UP_RESET (XB reset, clock, clamps
      110), the COMMAND write held through it
      POWER-DOWN FAIL: STATUS reads 00000175 error 0 after 16 polls in cycle
      3153 (after-reset), expected 000000b2
      POWER-DOWN FAIL: write node 2 word 2 answers 00000000 error 0 in cycle
      3524 (core-reset-in-UP_RELEASE-closed), expected 00000000 error 1
      POWER-DOWN FAIL: STATUS reads 00000080 error 0 after 16 polls in cycle
      6101 (after-reset), expected 000000b2

The power-down bench places a core reset in the cycle in which a COMMAND
write moves the sequencer, so the write's ``pready`` comes after the core has
entered reset. The crossing then repeats the write after the reset, as the
interface now states, and the sequencer leaves the state in which the reset
left it (POWERED) after the access has ended. The bench expects it to rest
there: it reads STATUS ON and OFF where it expects POWERED, and a slot-table
write that it expects refused is accepted in ON. The bench is consistent
with a crossing in which no access can end after the core has entered
reset. That needs the slave's response path cleared at once by its ``rst_n``
synchroniser, so that an access can end at the latest at the first ``pclk``
edge after ``rst_n`` falls, and the core's reset entry moved later by about
three ``clk`` cycles, so that this edge always comes before the core enters
reset at grade 2 (11 cycles are 9.2 ns there). Both are RTL changes of the
south region and need the slices laid out again; they were not made in this
run. The item stands in ``signoff/pending``.
