# Eland-RT

Eland-RT is one routing slice of a datacenter FPGA: a column of eight
hardened routing tiles (`eland_tile`) with shared logic at both ends
(`eland_rt`), built on ASAP7 in two grades: grade 1 at 1.06 GHz and grade 2
at 1.20 GHz, both at the slow corner. Each tile
switches eight 64-bit streams through a slot-scheduled crossbar in exactly
three cycles and carries a registered fallback network of single-driver
segments. The crossbars sit on their own switchable rail, VDD_XB, behind RTL
clamps. The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` is written for the team that
places the slice.

![routed slice of run S15, south end at the left: tiles outlined, the clock trunk and its buffers in purple, the M7 to M9 grid by supply; close-ups in runs/slice_south.png and runs/slice_pitch.png](runs/slice_column.png)

## Targets and results

Both grades have one RTL and one flow. `GRADE=2` on make's command line
selects grade 2's constraints (`constraints/grade2`), its sign-off
configurations (`signoff/*_g2.toml` with their own limits), its settings
(`flow/grade2.mk`) and its build folder (`build/grade2`); grade 1 is the
default.

The current slices are runs S15 (grade 1) and S16 (grade 2). They share
the routed databases of S13 and S14, built from synthesis at ee4263b on the
APB slave that gives no response and raises no request from the first
`pclk` edge after `rst_n` falls (`runs/apb_reset_02.rst`), and repeat the
slice ECO with the hold rules of 0ca28b8: paths into the tiles carry an
allowance for the clock slew that the tile views leave out, and rounds run
until no hold path is 3 ps short of its target (`runs/apb_reset_03.rst`).
The tiles are T9 and T13, unchanged. `make signoff RUN=S15
SIGNOFF_FLAGS=--record` and `make signoff GRADE=2 RUN=S16
SIGNOFF_FLAGS=--record` ran in clean clones of 0ca28b8 (build linked to the
cache, so that no flow stage ran again). At both grades every step passed:
the tile and the slice gave SIGNOFF PASS (27 and 29 checks), and the scan
shift and power-down simulations on the final netlists, the static checks
with flat timing in every mode at SS and FF, and the hand-off passed.
`signoff run --release` has not been run on S15 and S16: release 1.1 below
stands for run S8, and release 1.2 for S8 and S10, at their own commits.
The records written are committed in `runs/signoff.csv`.

Release 1.2 is rebuilt at its own commit: `git checkout f32a932`, link
`build/` to an empty folder and run `make signoff RUN=S8` (or `make signoff
GRADE=2 RUN=S10`). Release 1.1 is rebuilt the same way at 0c17254 and
release 1.0 (bed6767, runs T8 and S7, `runs/release_1.0.rst`) at bed6767. The
metal-only change drills E3 and E4 (`make eco eco-signoff
ECO_CASE=tests/cases/eco_tile_drill` or `eco_slice_drill`, `runs/eco_drill_02.rst`)
ran on T9 and S8 at 0c17254, where they are run. At the head their stages
and patches are kept, outside the build and CI, and have not been run on
S15 or S16.

### Grade 1 (1.06 GHz)

| target | limit | result | commit, run |
| --- | --- | --- | --- |
| tile crossing latency | exactly 3 cycles | 3 (`FIGURE tile_crossing_cycles`) | 0ca28b8, T9 sign-off |
| tile throughput | 512 bits a cycle | 512 | 0ca28b8, T9 sign-off |
| slice throughput | 4,096 bits a cycle | 4,096 | 0ca28b8, S15 sign-off |
| benches, netlists | every run passes | bench 14 of 14 items (tile) and 16 of 16 (slice, with the core reset sweeps); gatesim 22 of 22 and 24 of 24 on the final netlists | 0ca28b8, T9, S15 sign-off |
| APB access across a core reset | interface, section Resets | core resets swept over a CONTROL, a select and a power-down write (8 and 60 cycles) and a power-up (8 cycles): `pready` after the fall of `rst_n` only at the first `pclk` edge and before the core's entry, every write answered after the entry in effect, none performed twice; the RTL of the first mend fails (`runs/apb_reset_02.rst`) | ee4263b, bench `+test=core_reset` |
| mutants, coverage | 85% / 70%; 90% | tile 29/30 and 20/20, slice 26/30 and 19/20 (survivors in `doc/design_review.rst`); coverage 100% | 0ca28b8, T9, S15 sign-off |
| spare cells | about 1 to 2% of each level's cell area | tile 21 islands, 357 cells, 35.5 um2 (1.13%); slice 24 islands, 392 cells, 34.8 um2 (1.73%); farthest register from an island of its domain 17.05 um (fence), 16.80 um (ring), 22.41 um (slice) | T9, S13 placement |
| tile outline | 6,150 to 6,450 um2 | 6,404.5 um2 (80.136 x 79.920 um), spares counted | 0ca28b8, T9 sign-off |
| tile utilisation at the start | 52% | core 51.7%, fence 52.2%, ring 53.2% | 33787ed, T9, `make channel-check` |
| slice outline | at most 68,000 um2 | 64,475 um2 (92.808 x 694.710 um) | 0ca28b8, S15 sign-off |
| tile setup at SS | WNS >= 0 | +8.2 ps `func`, +6.1 ps `func_xboff` | 0ca28b8, T9 sign-off |
| tile hold | WNS >= 0 | +8.7 ps at FF | 0ca28b8, T9 sign-off |
| tile clock at SS | 250 ps insertion, 50 ps skew (tile budget) | 183.5 ps latency, 41.0 ps skew | 33787ed, T9 sign-off |
| slice setup and hold (tile views) | WNS >= 0 | +12.3 ps at SS (tile 7's `scan_out[1]` to its port), +3.7 ps at FF (`s_in_data[29]` into the south column end) | 0ca28b8, S15 sign-off |
| flat timing, clock insertion and skew | WNS >= 0, 595 ps, 100 ps | pass in every mode at SS and FF: setup +10.0 ps at SS and hold +8.7 ps at FF in `func` (`func_xboff` +20.6 and +8.8 ps); insertion 571.0 ps at SS; skew 67.6 ps at SS and 49.8 ps at FF; end-region offset +8.2 and -8.3 ps (`func`), +6.2 and -11.8 ps (`func_xboff`) against 20 ps | 0ca28b8, S15 on T9, `make static-check` |
| trunk mismatch | 20 ps share of the skew aim | 4.6 ps at SS and 15.3 ps at FF in flat timing | 0ca28b8, S15 on T9, `make static-check` |
| tile IR drop | 0.6% a rail | VDD 0.57%, VDD_XB 0.38%, VSS 0.41% | 0ca28b8, T9 sign-off |
| slice IR drop | 1.8% a rail | VDD 1.69%, VDD_XB 1.59%, VSS 1.67% | 0ca28b8, S15 sign-off |
| IR drop, both levels at 1.25 times the load | 3% a rail | at most VDD 2.82%, VDD_XB 2.46%, VSS 2.60% (each level's worst point added, then scaled) | T9, S15 sign-off |
| tile DRC, LVS, routing | clean | pass; six DRC draws cover 71 of 72 windows with no judged marker (`runs/drc_review_01.rst`) | 0ca28b8, T9 |
| slice DRC, LVS, routing | clean | pass at sign-off; the review of extra DRC draws (`runs/drc_review_01.rst`) covered S8 and has not been repeated since | 0ca28b8, S15 |
| equivalence and RTL | pass | pass at both levels, compared with `scan_en` low | 0ca28b8, T9, S15 |
| scan shift, power-down on the final netlists | pass | scan: six chains traced and flushed through the final netlists; power-down: tile passes (2,828 cycles, 7,066 always-on inputs), slice passes (7,294 cycles, 64,764 always-on inputs, 890 words, a core reset in each of eight sequencer steps) | 0ca28b8, S15 on T9 |
| UPF, hand-off | pass | UPF at both levels, 25 files (`runs/handoff_S15_manifest.txt`, which marks the tree dirty because the run had just rewritten `runs/signoff.csv`); against S13 only the slice's GDS, SPEF, netlist and timing views differ | 0ca28b8, S15 |
| power at the workload | | tile 18.31 mW (VDD 9.77 mW, VDD_XB 8.54 mW), slice 164.15 mW | T9, S15 sign-off |
| metal-only drills | base layers kept, equiv, rtl, routing, lvs, drc, slack, electrical pass | E3 (tile) and E4 (slice) on T9 and S8 at 0c17254: equiv, rtl, routing, lvs, drc, parasitics, corners, slack, electrical, placement and goals pass; **open**: the M1 item fails on the change's own nets alone (5 and 10), for their new V1 vias; not run since | E3, E4 (`runs/eco_drill_02.rst`) |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks, record written) | 0ca28b8, T9 |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, record written); every step of `make signoff` passed | 0ca28b8, S15 |
| release 1.2, grade 1 | `--release` at both levels | **SIGNOFF PASS** `eland_tile` (28 checks) and `eland_rt` (30 checks), on S8 | b9e2d87, T9 and S8 |

### Grade 2 (1.20 GHz)

The plan is the specification's section Grade 2 (1.20 GHz), reviewed before
the first layout (`doc/design_review.rst`); the runs are recorded in
`runs/grade2_tile_route_01.rst`, `runs/grade2_slice_route_01.rst`,
`runs/apb_reset_01.rst` to `runs/apb_reset_03.rst`, and the hand-off facts in the integration notes'
section Grade 2. A grade-2 build is `make signoff GRADE=2`.

| target | limit | result | commit, run |
| --- | --- | --- | --- |
| benches at 833 ps | every run passes | tile 14 of 14, slice 16 of 16 (with the core reset sweeps); gatesim 22 of 22 and 24 of 24 on the final netlists | 0ca28b8, T13, S16 sign-off |
| placement trial | within about 5% of the period at SS | tile +8.5 ps, every class positive; slice -6.8 ps (0.8%) on `test_mode` to `pwr_req` alone (`runs/grade2_place_01.rst`) | 6f36279, T10 and S9 placement |
| tile outline | near square at 52% (goal 6,320 to 6,630 um2) | 6,473.8 um2 (80.460 x 80.460 um); start utilisation core 51.5%, fence 52.2%, ring 52.7% | 78ecd05, T13, `make GRADE=2 channel-check` |
| tile setup at SS | WNS >= 0 | `func` +8.9 ps, `func_xboff` +7.2 ps, after the threshold trim (28 swaps) | 0ca28b8, T13 sign-off |
| tile hold at FF | WNS >= 0 | +8.6 ps | 0ca28b8, T13 sign-off |
| tile clock | 250 ps insertion, 50 ps skew (tile budget) | 183.6 ps latency, 45.1 ps skew | 171c5b7, T13 sign-off |
| tile IR drop | 0.38% a rail (grade 2's share) | VDD 0.36%, VDD_XB 0.22%, VSS 0.37% | 0ca28b8, T13 sign-off |
| slice outline | at most 68,000 um2 | 65,001 um2 (93.132 x 697.950 um), 2 x 17 bumps | 0ca28b8, S16 sign-off |
| slice setup and hold (tile views) | WNS >= 0 | +6.0 ps at SS (`w_seg_in[317]` into tile 4), +2.4 ps at FF (`s_seg_in[34]` into the south column end) | 0ca28b8, S16 sign-off |
| slice IR drop | 2.02% a rail (grade 2's share) | VDD 1.97%, VDD_XB 1.97%, VSS 1.99% | 0ca28b8, S16 sign-off |
| IR drop, both levels at 1.25 times the load | 3% a rail | VDD 2.91%, VDD_XB 2.73%, VSS 2.95% (each level's worst point added, then scaled) | T13, S16 sign-off |
| flat timing, clock insertion and skew | WNS >= 0, 595 ps, 100 ps | pass in every mode at SS and FF: setup +19.7 ps at SS and hold +3.7 ps at FF in `func` (`func_xboff` +19.7 and +6.7 ps); insertion 569.6 ps at SS; skew 65.7 ps at SS and 58.4 ps at FF; trunk mismatch 12.1 and 21.6 ps against 30 ps; end-region offset +14.2 and -2.5 ps (`func`), +12.2 and -5.8 ps (`func_xboff`) against 20 ps; every clk interface timed in every mode | 0ca28b8, S16 on T13, `make GRADE=2 static-check` |
| SLVT share | at most 25% | 5.49% of the slice, each tile counted eight times | 0ca28b8, S16 on T13, `make GRADE=2 static-check` |
| bump map, channels | own checks | pass | 0ca28b8, S16 |
| scan flush, power-down on the final netlists | pass | scan: six chains traced and flushed; power-down: tile passes (2,828 cycles, 7,078 inputs), slice passes (7,294 cycles, 64,860 inputs, 890 words) | 0ca28b8, S16 on T13 |
| UPF, hand-off | pass | UPF at both levels, 25 files (`runs/handoff_S16_manifest.txt`, tree dirty as at grade 1); against S14 only the slice's GDS, SPEF, netlist and timing views differ | 0ca28b8, S16 |
| spare cells | the specification's plan | tile 21 islands, 357 cells, 35.5 um2 (1.13%); slice 24 islands, 392 cells, 34.8 um2 (1.73%); farthest register from an island of its domain 17.20 um (fence), 17.40 um (ring), 22.56 um (slice) | T13, S14 placement |
| power at the workload | | tile 22.07 mW (VDD 12.4, VDD_XB 9.68 mW), slice 196.01 mW | T13, S16 sign-off |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks, record written) | 0ca28b8, T13 |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, record written); every step of `make GRADE=2 signoff` passed | 0ca28b8, S16 |
| release 1.2, grade 2 | `--release` at both levels | **SIGNOFF PASS** `eland_tile_g2` (28 checks) and `eland_rt_g2` (30 checks), on S10 | b9e2d87, T13 and S10 |

Weaknesses, as measured and as found by reasoning:

- Hold margins are thin at FF: sign-off with the tile views reads +3.7 ps
  (S15) and +2.4 ps (S16), and flat timing +8.7 ps and +3.7 ps, the
  latter on `s_in_data` into the south column end. The tile views are
  written for one `clk` slew (21 to 24 ps), while the trunk gives the tile
  pins 37 to 80 ps at grade 2, so hold into a tile reads up to 6.9 ps
  better with the views than flat (S14). The slice ECO's 7 ps allowance on
  paths into the tiles at grade 2 is set from that one run; views written
  with each tile's own slew would remove the gap but change every slice
  stage.
- At FF the trunk leaves tile 0 21.6 ps after tile 4 (S16; 15.3 ps at
  grade 1) against the 30 ps budget, from the wire delay of its detoured
  lower half, which no threshold swap changes.
- Grade 2's slice VSS drop at both levels at 1.25 times the load is
  2.95% of 3%.
- `pready`'s register and the request's register take the asynchronous
  output of the slave's `rst_n` synchroniser, and either can go metastable
  when `rst_n` falls within its setup time. The margin of a `pready` at the
  second `pclk` edge against the core's entry (0.8 ns at grade 2 with the
  two `rst_n` paths as far apart as the constraints allow) is derived in
  the specification; zero-delay simulation cannot show it.
- The power-up sweep uses 8-cycle resets from OFF. At 0.943 ns its clk
  steps did not reach the 0.5 ns window in which the previous RTL performed
  a power-up twice, which was seen at 0.833 ns only. A power-up performed
  again in WAIT_UP and refused (stated in the interface) is allowed but not
  checked, and the bound on an access held by a core reset (the fourteenth
  `pclk` edge, measured at most the eleventh) is not a bench check.
- Nor is the bound on the first access after an APB reset, the thirteenth
  `pclk` edge. It is derived from the RTL: 12 edges at grade 1 and 11 at
  grade 2 for a setup phase in the cycle in which `presetn` rises, one more
  if the `presetn` synchroniser resolves late on the rise. A sweep of
  `presetn` pulses of 1 to 8 cycles over select, slot-table, column-end and
  STATUS accesses, run on a copy of the slice bench at 9040f89 (41,968
  trials at 0.943 ns, 46,668 at 0.833 ns), reached exactly 12 and 11. The
  same sweep showed that a `presetn` pulse of one `pclk` cycle, shorter than
  the four that the interface requires, can end the next access at its
  second edge with the interrupted access's response.
- The core reset sweeps bring the slice bench's twelve runs, one after the
  other, to 19 s (grade 1) and 25 s (grade 2) of the 40 s that the sign-off
  command allows (measured at ee4263b on this machine, under load).
- The trim stage times both corners in one session, which has read port
  paths up to 2 ps away from sign-off's sessions of one corner each; its
  3 ps target covers that, and sign-off is the judge.
- The slice's `func_xboff` timing at sign-off reads the tile views, which
  are written in `func`; flat timing times `func_xboff` on the tiles'
  netlists.
- `flow/scripts/reports.tcl`, `flow/scripts/slice_place.tcl` and
  `scripts/path_classes.tcl` each carry a path-report procedure of about ten
  lines. They are kept apart so that grade 1's placement stages, whose
  stamps hash those scripts, do not run again.

RTL freeze was declared at commit 53b5f06. The changes since are the slice's
scan ports, widened by chain 5 (c92a6a6), and the APB clock crossing's
handling of a core reset (e135a5a, 58e33e1, ee4263b), all in the slice's
south region; the tile's RTL is unchanged.

## Use

    make ci              # the CI steps (what .ci/run calls)
    make tile-place      # tile: synthesis, floorplan, power grid, scan flops, placement
    make slice-place     # slice: synthesis with the tile as a block, floorplan, grid, placement
    make tile-check      # floorplan and scan targets of the placed tile
    make tile-final      # tile to GDS, with its ECO (about 45 minutes on 8 threads)
    make slice-final     # slice to GDS with the tile's views and GDS (about 50 minutes on 8 threads)
    make signoff         # both levels to GDS, both sign-off runs, the own checks, hand-off
    make handoff         # GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, bump map, pin orders
    make checks-sim static-check   # the own simulation and static checks
    make tile-view-check # the tile's Liberty views against its extracted netlist
    make upf-check       # the UPF read by OpenROAD against both layouts
    make trunk-segment   # delay of a repeated M7 trunk stage on the kit's extraction
    make handoff RUN=S15 # the hand-off views with a manifest naming the run
    make slice-pictures  # the routed slice: whole column, south end, one tile pitch
    make eco eco-signoff ECO_CASE=tests/cases/eco_tile_drill
                         # a metal-only change on a copy of the released tile (or
                         # eco_slice_drill: the slice), its sign-off and base-layer check
    make eco-frozen-case ECO_CASE=tests/cases/eco_tile_drill
                         # the same change with one cell moved and one swapped must
                         # fail the base-layer check
    make eco-footprint-case ECO_CASE=tests/cases/eco_tile_drill
                         # the change with an M1 wire added must fail the M1
                         # footprint check of its splice step

`make` rebuilds every result from committed files into `build/`. A stage
runs again when the content of its inputs changes.

## Required tools

- `signoff` 1.6 (the project's sign-off command; only SIGNOFF PASS counts)
- OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform,
  Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and its Python
  module (`$PYTHON_EXE`)
- GNU make, bash, Python 3

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module a file, and the UPF |
| `tb/` | reference model and the tile and slice benches |
| `constraints/` | SDC by level and mode (`func`, `func_xboff`, `shift`) |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `scripts/` | the project's own checks |
| `tests/` | inputs of the own checks (`cases/`) and outside files (`fixtures/`) |
