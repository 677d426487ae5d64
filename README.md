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

![routed slice of run S6, south end at the left: tiles outlined, the clock trunk and its buffers in purple, the M7 to M9 grid by supply; close-ups in runs/slice_south.png and runs/slice_pitch.png](runs/slice_column.png)

## Targets and results

The tile is signed off (run T8). The slice is not: its sign-off (run S6)
fails on static IR drop, VDD 2.13% and VSS 5.15% against 1.8%, in the top
row of the south region under tile 0 and at the port buffers beside tile 0.
Every other check of the slice's sign-off passed or is listed below, and
every own check passes on the final netlists, flat timing and the clock
included. Each figure names the commit of the scripts and the run that made
it; runs are recorded in `runs/README.rst` and sign-off figures in
`runs/signoff.csv`.

| target | limit | result | commit, run |
| --- | --- | --- | --- |
| tile crossing latency | exactly 3 cycles | 3 (`FIGURE tile_crossing_cycles`) | d71b23f, T8 sign-off |
| tile throughput | 512 bits a cycle | 512 | d71b23f, T8 sign-off |
| slice throughput | 4,096 bits a cycle | 4,096 | 9472b65, S6 sign-off |
| benches | every run passes | tile 11 of 11, slice 12 of 12, and both netlists of each level (gatesim 22 of 22, 24 of 24) | d71b23f T8, 9472b65 S6 |
| mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 100%; slice 90.0% and 95.0% | d71b23f T8, 9472b65 S6 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | d71b23f T8, 9472b65 S6 |
| SEGMENTS | 192 to 320, nearest 22,000 cells | 256 (21,861 cells) | cf47f2b, T6 |
| tile outline | 6,150 to 6,450 um2 | 6,369.9 um2 (79.704 x 79.920 um) | d71b23f, T8 sign-off |
| tile utilisation at the start | 52% | core 51.4%, fence 51.9%, ring 52.8% | facf022, T8, `make channel-check` |
| slice outline | at most 68,000 um2 | 64,200 um2 (92.376 x 694.980 um) | 9472b65, S6 sign-off |
| tile setup at SS, 0.943 ns | WNS >= 0 | +0.6 ps `func`, +8.5 ps `func_xboff` | d71b23f, T8 |
| tile hold | WNS >= 0 | +7.7 ps at FF | d71b23f, T8 |
| tile slew, capacitance | Liberty limits | pass, worst slew 300.5 ps against 320 ps at FF | d71b23f, T8 |
| tile clock at SS | 250 ps insertion, 50 ps skew (tile budget) | 182.4 ps mean arrival, skew 27.7 ps; view 149.7 to 204.2 ps pin to register with derates | d71b23f, T8; `make tile-view-check` |
| tile view against the tile | within 5 ps | 0.0 ps on every arc at SS, TT and FF | d71b23f, T8, `make tile-view-check` |
| slice setup (tile views) | WNS >= 0 | met in every mode, +12.5 ps worst at SS | 9472b65, S6 sign-off |
| slice hold (tile views) | WNS >= 0 | met in every mode, +7.0 ps worst at FF | 9472b65, S6 sign-off |
| flat timing, both netlists | WNS >= 0 in every mode at SS and FF | setup +4.9 ps at SS, hold +7.9 ps at FF (`func`); every mode at SS and FF passes | 9472b65, S6, `make flat-timing` |
| slice clock insertion at SS, flat | 595 ps | 568.4 ps | 9472b65, S6, `make flat-timing` |
| slice clock skew, flat | 100 ps | 64.0 ps at SS, 53.4 ps at FF | 9472b65, S6, `make flat-timing` |
| channels | at most 10 um | 4.176 um between tiles, 6.336 um at the sides | 9472b65, S6, `make channel-check` |
| SLVT share | at most 25% of cells | 1.94% (4,264 of 219,315), all clock cells | 9472b65, S6, `make slvt-check` |
| tile IR drop | 0.6% a rail | VDD 0.39%, VDD_XB 0.38%, VSS 0.49% | d71b23f, T8 |
| slice IR drop | 1.8% a rail | VDD_XB 1.60%; VDD 2.13%, VSS 5.15% in the south region's top row under tile 0 (miss) | 9472b65, S6 |
| tile DRC, LVS, routing | clean | pass | d71b23f, T8 |
| slice DRC, LVS, routing | clean | LVS and routing pass; DRC passes on the 140 of 700 windows that sign-off draws (405,441 markers in 19 rules that stock blocks break too are not judged) | 9472b65, S6 |
| equivalence and RTL at the slice | pass | pass (6 of 6 each), with chain 5 on its own ports | 9472b65, S6 |
| scan | every flop but the reset synchronisers on a chain | tile 3,733 of 3,733; slice chains 8544/8544/6851/6842/83/1035 traced | 9472b65, S6, `make checks-scan-slice` |
| scan shift through every chain | each chain shifts | pass: the tile's 4 chains and the slice's 6 through all eight tiles, on the final netlists | 9472b65, S6, `make checks-scan-slice-flush` |
| four-state reset | no unknown output after reset | pass on the final netlists | 9472b65, S6, `make checks-four-state-netlist` |
| power-down | no unknown at a port or always-on flop; traffic after power-up | pass: tile 2,828 cycles, 7,030 always-on inputs checked, 2,203 words after power-up; slice 6,276 cycles, 64,396 inputs, 817 words; a core reset in each step of both sequences | 9472b65, T8 and S6, `make checks-power-down checks-power-down-slice` |
| bump map | the rule of the specification, 20 um pads | pass (34 bumps on 92.376 x 694.980 um, 471 feed points) | 9472b65, S6, `make bump-check` |
| UPF | read by the flow against both layouts | pass | 9472b65, `make upf-check` |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks passed) | d71b23f, T8 |
| slice sign-off | SIGNOFF PASS | FAIL on ir (VDD and VSS, listed in `signoff/pending`); slack failed only on six open-item rows whose hold misses were gone, since removed (a rerun of ir and slack then reads ir OPEN and slack PASS); every other check passed, levels on the signed-off tile | 9472b65, S6 |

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
    make slice-final     # slice to GDS with the tile's views and GDS (about 45 minutes)
    make signoff         # both levels to GDS, both sign-off runs, the own checks, hand-off
    make handoff         # GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, bump map, pin orders
    make checks-sim static-check   # the own simulation and static checks
    make tile-view-check # the tile's Liberty views against its extracted netlist
    make upf-check       # the UPF read by OpenROAD against both layouts
    make trunk-segment   # delay of a repeated M7 trunk stage on the kit's extraction
    make handoff RUN=S6  # the hand-off views with a manifest naming the run
    make slice-pictures  # the routed slice: whole column, south end, one tile pitch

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
