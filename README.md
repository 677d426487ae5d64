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

![routed slice of run S8, south end at the left: tiles outlined, the clock trunk and its buffers in purple, the M7 to M9 grid by supply; close-ups in runs/slice_south.png and runs/slice_pitch.png](runs/slice_column.png)

## Targets and results

Both grades have one RTL and one flow. `GRADE=2` on make's command line
selects grade 2's constraints (`constraints/grade2`), its sign-off
configurations (`signoff/*_g2.toml` with their own limits), its settings
(`flow/grade2.mk`) and its build folder (`build/grade2`); grade 1 is the
default, and its inputs are those of release 1.1.

### Grade 1 (1.06 GHz)

Release 1.1 adds spare cells to both levels and a scripted metal-only change
flow. Both levels were rebuilt with the spares from their floorplans (tile
run T9, slice run S8). `make signoff RUN=S8 SIGNOFF_FLAGS=--record` ran
from a clean clone of 0c17254 on 2026-12-22 and passed every step: SIGNOFF
PASS for `eland_tile` and `eland_rt`, the own simulation and static checks
(flat timing in every mode at SS and FF) and the hand-off. `signoff run
signoff/NAME.toml --release` then gave SIGNOFF PASS at both levels, the
record included (`runs/release_1.1.rst`). The commits after 0c17254 change
the metal-only change stages, which `make signoff` does not run, and
documents and records. Nothing is open in `signoff/pending`. Runs are
recorded in `runs/README.rst` and sign-off figures in `runs/signoff.csv`.

Release 1.1 is rebuilt at its own commit in the same way: `git checkout
0c17254`, link `build/` to an empty folder and run `make signoff RUN=S8`.
Release 1.0 (bed6767, runs T8 and S7, `runs/release_1.0.rst`) is rebuilt at
its own commit: `git checkout bed6767`, link `build/` to an empty folder and
run `make signoff RUN=S7`. The tile of that commit was rebuilt so on
2026-12-22 and gave setup +0.7 ps at SS, hold +7.6 ps at FF and 3,380.1 um2,
T8's figures; its slice was not rebuilt.

| target | limit | result | commit, run |
| --- | --- | --- | --- |
| tile crossing latency | exactly 3 cycles | 3 (`FIGURE tile_crossing_cycles`) | 2d99a7f, T9 sign-off |
| tile throughput | 512 bits a cycle | 512 | 2d99a7f, T9 sign-off |
| slice throughput | 4,096 bits a cycle | 4,096 | 2d99a7f, S8 sign-off |
| benches, netlists | every run passes | bench 14 of 14 items (tile) and 16 of 16 (slice); gatesim 22 of 22 and 24 of 24 on the final netlists with spares | 2d99a7f, T9, S8 |
| mutants, coverage | 85% / 70%; 90% | pass at both levels (survivors in `doc/design_review.rst`); coverage 100% | 2d99a7f, T9, S8 |
| spare cells | about 1 to 2% of each level's cell area | tile 21 islands, 357 cells, 35.5 um2 (1.13%); slice 24 islands, 392 cells, 34.8 um2 (1.74%); farthest register from an island of its domain 17.05 um (fence), 16.80 um (ring), 21.82 um (slice) | 33787ed T9, 2d99a7f S8 |
| tile outline | 6,150 to 6,450 um2 | 6,404.5 um2 (80.136 x 79.920 um), spares counted | 33787ed, T9 sign-off |
| tile utilisation at the start | 52% | core 51.7%, fence 52.2%, ring 53.2% | 33787ed, T9, `make channel-check` |
| slice outline | at most 68,000 um2 | 64,475 um2 (92.808 x 694.710 um) | 2d99a7f, S8 sign-off |
| tile setup at SS | WNS >= 0 | +8.2 ps `func`, +6.1 ps `func_xboff` | 33787ed, T9 sign-off |
| tile hold | WNS >= 0 | +8.7 ps at FF | 33787ed, T9 sign-off |
| tile clock at SS | 250 ps insertion, 50 ps skew (tile budget) | 183.5 ps latency, 41.0 ps skew | 33787ed, T9 sign-off |
| slice setup and hold (tile views) | WNS >= 0 | +14.4 ps at SS, +4.0 ps at FF | 2d99a7f, S8 sign-off |
| flat timing, clock insertion and skew | WNS >= 0, 595 ps, 100 ps | pass in `func`, `func_xboff` and `shift` at SS and FF: setup +14.2 ps at SS, hold +8.2 ps at FF, insertion 554.3 ps at SS, skew 53.7 ps at SS and 51.2 ps at FF | 0c17254, S8 on T9, release run |
| trunk mismatch | 20 ps share of the skew aim | 7.8 ps at SS and 16.5 ps at FF in flat timing, after the threshold swaps of the ECO's first round (24.1 ps before them on the ECO's extraction) | 0c17254, S8 on T9, release run |
| tile IR drop | 0.6% a rail | VDD 0.57%, VDD_XB 0.38%, VSS 0.41% | 33787ed, T9 sign-off |
| slice IR drop | 1.8% a rail | VDD 1.71%, VDD_XB 1.59%, VSS 1.68% | 2d99a7f, S8 sign-off |
| IR drop, both levels at 1.25 times the load | 3% a rail | at most VDD 2.85%, VDD_XB 2.46%, VSS 2.61% (each level's worst point added, then scaled) | T9, S8 sign-off |
| tile DRC, LVS, routing | clean | pass; six DRC draws cover 71 of 72 windows with no judged marker (`runs/drc_review_01.rst`) | 33787ed, T9 |
| slice DRC, LVS, routing | clean | pass; seven DRC draws (sign-off and seeds 2 to 7) cover 379 of 700 windows with no judged marker (about 390,000 markers a draw in 18 stock rules not judged); 321 windows have had no DRC run (`runs/drc_review_01.rst`) | 0c17254, S8 |
| equivalence and RTL | pass | pass at both levels, compared with `scan_en` low | 2d99a7f, T9, S8 |
| power at the workload | | tile 18.31 mW (VDD 9.77 mW, VDD_XB 8.54 mW), slice 164.27 mW | T9, S8 sign-off |
| metal-only drills | base layers kept, equiv, rtl, routing, lvs, drc, slack, electrical pass | tile drill E3 and slice drill E4, routed with every other wire held: equiv, rtl, routing, lvs, drc, parasitics, corners, slack (+6.1/+8.6 ps, +14.5/+4.0 ps), electrical, placement and goals pass; base layers, pins, outline, ports and clock tree pass; **open**: the M1 item fails on the change's own nets alone (5 and 10), for their new V1 vias, of which 10 and 12 overhang a pin and change the M1 mask; the bench fails on the changed function, as it must; a moved and a swapped spare fail the base-layer item (`make eco-frozen-case`) | E3, E4 (`runs/eco_drill_02.rst`) |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks, record written) | 0c17254, T9, release run |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, record written) | 0c17254, S8, release run |
| release 1.1 | `--release` at both levels | **SIGNOFF PASS** `eland_tile` (28 checks) and `eland_rt` (30 checks) | 0c17254, T9 and S8 |
| release 1.2, grade 1 | `--release` at both levels | **SIGNOFF PASS** `eland_tile` (28 checks) and `eland_rt` (30 checks) | b9e2d87, T9 and S8 |

Grade 1 still passes at the head of this work. For release 1.2, `make
signoff RUN=S8 SIGNOFF_FLAGS=--record` ran in a clean clone of 171c5b7 on
2026-12-23 (build linked to the cache, so that no flow stage ran again) and
every step passed: tile SIGNOFF PASS (27 checks), slice SIGNOFF PASS (29),
checks-sim, static-check (flat timing +14.2 ps setup at SS, +8.2 ps hold at
FF, insertion 554.3 ps, skew 53.7 ps, trunk mismatch 7.8 ps) and the
hand-off, whose 25 files have release 1.1's SHA-256. The record it wrote
equals release 1.1's. `signoff run --release` at b9e2d87 then gave
SIGNOFF PASS for `eland_tile` (28 checks) and `eland_rt` (30 checks) (`runs/release_1.2.rst`). The grade-selection commits reran grade
1's tile pdn, sizing, floorplan and ECO stages only where their scripts
changed, and each gave a byte-identical database (pdn at 6af6717, floorplan
and ECO at 7516e78, the ECO again at a4945c5), so nothing after them ran
again.

### Grade 2 (1.20 GHz)

Release 1.2 signs grade 2 off with tile run T13 and slice run S10. The plan
is the specification's section Grade 2 (1.20 GHz), reviewed before the
first layout (`doc/design_review.rst`); the runs are recorded in
`runs/grade2_tile_route_01.rst` and `runs/grade2_slice_route_01.rst`, the
release in `runs/release_1.2.rst`, and the hand-off facts in the
integration notes' section Grade 2.

`make signoff GRADE=2 RUN=S10 SIGNOFF_FLAGS=--record` ran in a clean clone
of 78ecd05 on 2026-12-23 (build linked to the cache) and passed every
step: tile SIGNOFF PASS (27 checks), slice SIGNOFF PASS (29), checks-sim
(scan flush and power-down on the final netlists), static-check (bump map,
SLVT, channels, flat timing) and the hand-off with the UPF check. Its
records are committed in b9e2d87, and `signoff run --release` there gave
SIGNOFF PASS for `eland_tile_g2` (28 checks) and `eland_rt_g2` (30 checks).
A grade-2 build is `make signoff GRADE=2`.

| target | limit | result | commit, run |
| --- | --- | --- | --- |
| benches at 833 ps | every run passes | tile 14 of 14, slice 16 of 16; gatesim 22 of 22 and 24 of 24 on the final netlists | 78ecd05, T13, S10, release run |
| placement trial | within about 5% of the period at SS | tile +8.5 ps, every class positive; slice -6.8 ps (0.8%) on `test_mode` to `pwr_req` alone (`runs/grade2_place_01.rst`) | 6f36279, T10 and S9 placement |
| tile outline | near square at 52% (goal 6,320 to 6,630 um2) | 6,473.8 um2 (80.460 x 80.460 um); start utilisation core 51.5%, fence 52.2%, ring 52.7% | 78ecd05, T13, `make GRADE=2 channel-check` |
| tile setup at SS | WNS >= 0 | `func` +8.9 ps, `func_xboff` +7.2 ps, after the threshold trim (28 swaps; T12 without it: -0.5 ps) | 171c5b7, T13 sign-off |
| tile hold at FF | WNS >= 0 | +8.6 ps | 171c5b7, T13 sign-off |
| tile clock | 250 ps insertion, 50 ps skew (tile budget) | 183.6 ps latency, 45.1 ps skew | 171c5b7, T13 sign-off |
| tile IR drop | 0.38% a rail (grade 2's share) | VDD 0.36%, VDD_XB 0.22%, VSS 0.37% | 171c5b7, T13 sign-off |
| slice outline | at most 68,000 um2 | 65,001 um2 (93.132 x 697.950 um), 2 x 17 bumps | bb68902, S10 sign-off |
| slice setup and hold (tile views) | WNS >= 0 | +7.8 ps at SS, +5.1 ps at FF | bb68902, S10 sign-off |
| slice IR drop | 2.02% a rail (grade 2's share) | VDD 1.99%, VDD_XB 1.97%, VSS 2.01% | bb68902, S10 sign-off |
| IR drop, both levels at 1.25 times the load | 3% a rail | VDD 2.93%, VDD_XB 2.74%, VSS 2.97% (each level's worst point added, then scaled) | T13, S10 sign-off |
| flat timing, clock insertion and skew | WNS >= 0, 595 ps, 100 ps | pass in `func`, `func_xboff` and `shift` at SS and FF: setup +10.1 ps at SS, hold +5.2 ps at FF, insertion 561.8 ps, skew 57.0 ps at SS and 52.3 ps at FF, trunk mismatch 6.9 and 16.8 ps against 30 ps | 78ecd05, S10 on T13, release run |
| SLVT share | at most 25% | 5.48% of the slice, each tile counted eight times (tile 5.70%) | 78ecd05, S10 on T13, release run |
| bump map, channels | own checks | pass | 78ecd05, S10, release run |
| scan flush, power-down on the final netlists | pass | pass: six chains flushed; power-down tile 2,828 cycles, 7,078 always-on inputs, 2,203 words; slice 6,276 cycles, 64,812 inputs, 817 words | 78ecd05, T13, S10, release run |
| UPF, hand-off | pass | UPF at both levels, 25 files (`runs/handoff_S10_manifest.txt`) | 78ecd05, S10, release run |
| spare cells | the specification's plan | tile 21 islands, 357 cells, 35.5 um2 (1.13%); slice 24 islands, 392 cells, 34.8 um2 (1.74%); farthest register from an island of its domain 17.20 um (fence), 17.40 um (ring), 21.34 um (slice) | T13, S10 placement |
| power at the workload | | tile 22.07 mW (VDD 12.4, VDD_XB 9.68 mW), slice 196.24 mW | T13, S10 sign-off |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks, record written) | 78ecd05, T13 |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, record written) | 78ecd05, S10 |
| release 1.2, grade 2 | `--release` at both levels | **SIGNOFF PASS** `eland_tile_g2` (28 checks) and `eland_rt_g2` (30 checks) | b9e2d87, T13 and S10 |

Weaknesses of grade 2, as measured and as found by reasoning:

- The slice's VSS drop is 2.007% against its 2.02% share (S10), and with the
  tile's worst point added VSS reaches 2.97% of the 3% at 1.25 times the
  load. A few percent more power at the workload would fail it; the
  specification's section Grade 2 (1.20 GHz) names the M7 fallback grid.
- Hold at FF is +5.1 ps at the slice with the tile views and +5.2 ps in
  flat timing (column-end inputs); the tile keeps +8.6 ps.
- The trim stage times both corners in one session, which has read port
  paths up to 2 ps away from sign-off's sessions of one corner each (1.7 ps
  on T12); its 3 ps target covers that, and sign-off is the judge.
- Grade 1's tile is finished from its ECO database without the trim stage,
  as released; the trim stage is grade 2's setting alone.
- The slice's `func_xboff` timing at sign-off reads the tile views, which
  are written in `func`; flat timing times `func_xboff` on the tiles'
  netlists.
- `flow/scripts/reports.tcl`, `flow/scripts/slice_place.tcl` and
  `scripts/path_classes.tcl` each carry a path-report procedure of about ten
  lines. They are kept apart so that grade 1's placement stages, whose
  stamps hash those scripts, do not run again.

RTL freeze was declared at commit 53b5f06. The one change since is the
slice's scan ports, widened by chain 5 (c92a6a6), so that the layout
rewires ports alone; the tile's RTL is unchanged.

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
    make handoff RUN=S8  # the hand-off views with a manifest naming the run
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
