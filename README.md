# Eland-RT

Eland-RT is one routing slice of a datacenter FPGA: a column of eight
hardened routing tiles (`eland_tile`) with shared logic at both ends
(`eland_rt`), built on ASAP7 for 1.06 GHz at the slow corner. Each tile
switches eight 64-bit streams through a slot-scheduled crossbar in exactly
three cycles and carries a registered fallback network of single-driver
segments. The crossbars sit on their own switchable rail, VDD_XB, behind RTL
clamps. The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`.

![routed slice, south end at the left; M7 wires in red](runs/slice_final.png)

## Targets and results

The tile is signed off (run T7); the slice is not. Every figure below
names the commit of the scripts and the run that made it (runs are
recorded in `runs/README.rst`). Tile run T7 and slice run S5 are the latest
builds; S5 was built on the tile of run T6, which differs from T7 by one
buffer on a scan enable net and by the ECO's reroute.

| target | limit | result | commit, run |
| --- | --- | --- | --- |
| tile crossing latency | exactly 3 cycles | 3 (`FIGURE tile_crossing_cycles`) | 1e41f1b, run T7 sign-off |
| tile throughput | 512 bits a cycle | 512 | 1e41f1b, run T7 sign-off |
| slice throughput | 4,096 bits a cycle | 4,096 | 93cbd4e, run S5 sign-off |
| benches | every run passes | tile 11 of 11, slice 12 of 12, and on both netlists of each level | 1e41f1b run T7, 93cbd4e run S5 |
| mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 100%, slice 90.0% and 95.0% | 1e41f1b run T7, 93cbd4e run S5 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 1e41f1b run T7, 93cbd4e run S5 |
| SEGMENTS | 192 to 320, nearest 22,000 cells | 256 (21,861 cells) | cf47f2b, run T6 |
| tile setup at SS, 0.943 ns | WNS >= 0 | +3.8 ps `func`, +4.6 ps `func_xboff` | 1e41f1b, run T7 |
| tile hold | WNS >= 0 | +8.2 ps at FF | 1e41f1b, run T7 |
| tile slew, capacitance, fanout | Liberty limits | pass, worst slew 282.7 ps against 320 ps at FF (run T6: 321.5 ps) | 1e41f1b, run T7 |
| tile clock insertion and skew at SS | 250 ps and 50 ps (tile budget) | 236 ps, skew 38 ps | 1e41f1b, run T7 |
| slice setup at SS (tile views) | WNS >= 0 | met in every mode | 93cbd4e, run S5 |
| slice hold (tile views) | WNS >= 0 | -9.8 ps at FF on 81 endpoints, -1.5 ps at TT (miss) | 93cbd4e, run S5 |
| flat timing, both netlists | WNS >= 0 | setup -89.7 ps at SS, hold -14.0 ps at FF (miss) | 93cbd4e, run S5, `make flat-timing` |
| slice clock insertion at SS | 595 ps | 714.4 ps, flat (miss) | 93cbd4e, run S5, `make flat-timing` |
| slice clock skew | 100 ps | 140.4 ps at SS, 102.7 ps at FF, flat (miss) | 93cbd4e, run S5, `make flat-timing` |
| tile utilisation, start | 52% | core 48.7%, fence 48.9% (miss) | cf47f2b, run T6, `make channel-check` |
| channels | at most 10 um | 4.128 um between tiles, 6.336 um at the sides | 93cbd4e, run S5, `make channel-check` |
| SLVT share | at most 25% of cells | 0% of 221,087 cells | 93cbd4e, run S5, `make slvt-check` |
| tile IR drop | 0.6% a rail | VDD 0.46%, VDD_XB 0.53%, VSS 0.48% | 1e41f1b, run T7 |
| slice IR drop | 1.8% a rail | VDD 5.53%, VDD_XB 9.21%, VSS 3.43% (miss) | 93cbd4e, run S5 |
| tile DRC, LVS, routing | clean | pass | 1e41f1b, run T7 |
| slice LVS, routing | clean | pass | 93cbd4e, run S5 |
| slice DRC | clean | pass (0 violations beyond a stock block's) | 93cbd4e, run S5 |
| scan | every flop but the reset synchronisers on a chain | tile 3,733 of 3,733; slice chains 8544/8544/7369/7359/83 traced | 93cbd4e, run S5, `make checks-scan-slice` |
| scan shift through every chain | each chain shifts | pass: the tile's 4 chains (run T6) and the slice's 5 through all eight tiles (run S5, 30 minutes in Icarus) | 93cbd4e, `make checks-scan-tile checks-scan-slice-flush` |
| four-state reset | no unknown output after reset | pass on RTL (dccb159) and on the synthesised netlists of runs T6 and S5 | 93cbd4e, `make checks-four-state-netlist` |
| power-down | no unknown at a port or always-on flop; traffic after power-up | pass on both final netlists: 2,954 cycles, 64,348 always-on inputs checked in 2,006 cycles, 79 words after power-up | 93cbd4e, run S5, `make checks-power-down-slice` |
| bump map | the rule of the specification | pass (34 bumps on 94.536 x 711.450 um) | 93cbd4e, run S5, `make bump-check` |
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks passed) | 1e41f1b, run T7 |
| slice sign-off | SIGNOFF PASS | FAIL: ir and slack (now listed); open: equiv and rtl (`tool:` rows), levels (the tile of run T6 was open) | 93cbd4e, run S5 |

RTL freeze is declared at commit 53b5f06, the last change to `rtl/`. The
RTL of both levels is the one built and checked in runs T7 and S5, and later
changes to it come as ECOs. The open items, each with its figure, are listed in
`signoff/pending`. Where the sign-off command cannot serve the design, the
row's reason starts with `tool:` and the check that stands in is named
there.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `scripts/` | the project's own checks |
| `tests/` | inputs of the own checks (`cases/`) and outside files (`fixtures/`) |
