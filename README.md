# Eland-RT

Eland-RT is one routing slice of a datacenter FPGA: a column of eight
hardened routing tiles (`eland_tile`) with shared logic at both ends
(`eland_rt`), built on ASAP7 for 1.06 GHz at the slow corner. Each tile
switches eight 64-bit streams through a slot-scheduled crossbar in exactly
three cycles and carries a registered fallback network of single-driver
segments. The crossbars sit on their own switchable rail, VDD_XB, behind RTL
clamps. The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/integration.rst` is written for the team that
places the slice.

![routed slice of run S7, south end at the left: tiles outlined, the clock trunk and its buffers in purple, the M7 to M9 grid by supply; close-ups in runs/slice_south.png and runs/slice_pitch.png](runs/slice_column.png)

## Targets and results

Both levels are signed off. Release 1.0 is commit bed6767: `make signoff`
ran once from a clean clone of that commit on 2026-12-22 and gave SIGNOFF
PASS for `eland_tile` (run T8) and `eland_rt` (run S7), and
`signoff run signoff/NAME.toml --release` then gave SIGNOFF PASS at both
levels, the record included (`runs/release_1.0.rst`; the two `--release` runs started once the sign-off steps had passed and ran beside the own-check steps of `make signoff`). Every own check and the hand-off passed in that run. Nothing is open in `signoff/pending`. Each
figure names the commit of the scripts and the run that made it; runs are
recorded in `runs/README.rst` and sign-off figures in `runs/signoff.csv`
(written by that `make signoff`). Runs T8 and S7 were built with the
scripts of d71b23f and 9de30c5; the release commit adds only the removal of
the two IR rows from the open items.

| target | limit | result | commit, run |
| --- | --- | --- | --- |
| tile crossing latency | exactly 3 cycles | 3 (`FIGURE tile_crossing_cycles`) | d71b23f, T8 sign-off |
| tile throughput | 512 bits a cycle | 512 | d71b23f, T8 sign-off |
| slice throughput | 4,096 bits a cycle | 4,096 | bed6767, S7 sign-off |
| benches | every run passes | tile 11 of 11, slice 12 of 12, and both netlists of each level (gatesim 22 of 22, 24 of 24) | d71b23f T8, bed6767, S7 |
| mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 100%; slice 90.0% and 95.0% (survivors and why no bench within the interface catches them: `doc/design_review.rst`) | d71b23f T8, bed6767, S7 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | d71b23f T8, bed6767, S7 |
| SEGMENTS | 192 to 320, nearest 22,000 cells | 256 (21,861 cells) | cf47f2b, T6 |
| tile outline | 6,150 to 6,450 um2 | 6,369.9 um2 (79.704 x 79.920 um) | d71b23f, T8 sign-off |
| tile utilisation at the start | 52% | core 51.4%, fence 51.9%, ring 52.8% | facf022, T8, `make channel-check` |
| slice outline | at most 68,000 um2 | 64,199 um2 (92.376 x 694.980 um) | bed6767, S7 sign-off |
| tile setup at SS, 0.943 ns | WNS >= 0 | +0.6 ps `func`, +8.5 ps `func_xboff` | d71b23f, T8 |
| tile hold | WNS >= 0 | +7.7 ps at FF | d71b23f, T8 |
| tile slew, capacitance | Liberty limits | pass, worst slew 300.5 ps against 320 ps at FF | d71b23f, T8 |
| tile clock at SS | 250 ps insertion, 50 ps skew (tile budget) | 182.4 ps mean arrival, skew 27.7 ps; view 149.7 to 204.2 ps pin to register with derates | d71b23f, T8; `make tile-view-check` |
| tile view against the tile | within 5 ps | 0.0 ps on every arc at SS, TT and FF | d71b23f, T8, `make tile-view-check` |
| slice setup (tile views) | WNS >= 0 | met in every mode, +13.3 ps worst at SS | bed6767, S7 sign-off |
| slice hold (tile views) | WNS >= 0 | met in every mode, +5.3 ps worst at FF | bed6767, S7 sign-off |
| flat timing, both netlists | WNS >= 0 in every mode at SS and FF | setup +5.2 ps at SS, hold +7.9 ps at FF (`func`); every mode at SS and FF passes | bed6767, S7, `make flat-timing` |
| slice clock insertion at SS, flat | 595 ps | 570.6 ps | bed6767, S7, `make flat-timing` |
| slice clock skew, flat | 100 ps | 67.7 ps at SS, 56.5 ps at FF (trunk mismatch 34.7 ps at SS, over its 20 ps share of the 80 ps skew aim and the 30 ps that the port budgets allow) | bed6767, S7, `make flat-timing` |
| channels | at most 10 um | 4.176 um between tiles, 6.336 um at the sides | bed6767, S7, `make channel-check` |
| SLVT share | at most 25% of cells | 1.95% (4,264 of 219,206), all clock cells | bed6767, S7, `make slvt-check` |
| tile IR drop | 0.6% a rail | VDD 0.39%, VDD_XB 0.38%, VSS 0.49% | d71b23f, T8 |
| slice IR drop | 1.8% a rail | VDD 1.67%, VDD_XB 1.65%, VSS 1.66% | bed6767, S7 sign-off |
| IR drop, tile and slice added | 3% a rail at 1.25 times the peak load (the bench workload) | VDD 2.43%, VDD_XB 2.54%, VSS 2.41% at the worst tile; 2.08% in the end regions (table in `doc/spec.rst`, Static IR drop) | d71b23f T8, bed6767, S7 sign-off |
| tile DRC, LVS, routing | clean | pass | d71b23f, T8 |
| slice DRC, LVS, routing | clean | LVS and routing pass; DRC passes on the 140 of 700 windows that sign-off draws (403,755 markers in 18 rules that stock blocks break too are not judged) | bed6767, S7 sign-off |
| equivalence and RTL at the slice | pass | pass (6 of 6 each), compared with `scan_en` low | bed6767, S7 sign-off |
| scan | every flop but the reset synchronisers on a chain | tile 3,733 of 3,733; slice chains 8544/8544/6851/6842/83/1035 traced | bed6767, S7, `make checks-scan-slice` |
| scan shift through every chain | each chain shifts | pass: the tile's 4 chains and the slice's 6 through all eight tiles, flushed in full on the final netlists | bed6767, S7, `make checks-scan-slice-flush` |
| four-state reset | no unknown output after reset | pass on the RTL and the final netlists | bed6767, S7, `make checks-four-state checks-four-state-netlist` |
| power-down | no unknown at a port or always-on flop; traffic after power-up | pass: tile 2,828 cycles, 7,030 always-on inputs checked, 2,203 words after power-up; slice 6,276 cycles, 64,396 inputs, 817 words; a core reset in each step of both sequences | bed6767, S7 (tile T8), `make checks-power-down checks-power-down-slice` |
| bump map | the rule of the specification, 20 um pads | pass (34 bumps on 92.376 x 694.980 um, 471 feed points) | bed6767, S7, `make bump-check` |
| UPF | read by the flow against both layouts | pass | bed6767, S7, `make upf-check` (in `make handoff`) |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks passed) | bed6767, T8 (scripts d71b23f) |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks passed) | bed6767, S7 |
| release 1.0 | `--release` at both levels | **SIGNOFF PASS** `eland_tile` (28 checks) and `eland_rt` (30 checks) | bed6767, T8 and S7, 2026-12-22 |

RTL freeze was declared at commit 53b5f06. The one change since is the
slice's scan ports, widened by chain 5 (c92a6a6), so that the layout
rewires ports alone; the tile's RTL is unchanged. The open items, each with
its figure and cause, are listed in `signoff/pending`.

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
    make handoff RUN=S7  # the hand-off views with a manifest naming the run
    make slice-pictures  # the routed slice: whole column, south end, one tile pitch
    make eco eco-signoff ECO_CASE=tests/cases/eco_tile_drill
                         # a metal-only change on a copy of the released tile (or
                         # eco_slice_drill: the slice), its sign-off and base-layer check
    make eco-frozen-case ECO_CASE=tests/cases/eco_tile_drill
                         # the same change with one cell moved and one swapped must
                         # fail the base-layer check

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
