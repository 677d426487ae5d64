# Eland-RT

Eland-RT is one routing slice of a datacenter FPGA: a column of eight
hardened routing tiles (`eland_tile`) with shared logic at both ends
(`eland_rt`), built on ASAP7 for 1.06 GHz at the slow corner. Each tile
switches eight 64-bit streams through a slot-scheduled crossbar in exactly
three cycles and carries a registered fallback network of single-driver
segments. The crossbars sit on their own switchable rail, VDD_XB, behind RTL
clamps. The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`.

![placed tile](runs/tile_place.png)

## Targets and results

The design is not signed off. Every figure below names the commit and run
that made it (runs are recorded in `runs/README.rst`).

| target | limit | result | commit, run |
| --- | --- | --- | --- |
| tile crossing latency | exactly 3 cycles | 3 (`FIGURE tile_crossing_cycles`) | 46c7b91, tile bench `+test=workload` |
| tile throughput | 512 bits a cycle | 512 | 46c7b91, tile bench `+test=workload` |
| slice throughput | 4,096 bits a cycle | 4,096 | 46c7b91, slice bench `+test=workload` |
| benches | every run passes | tile 11 of 11, slice 12 of 12 | 46c7b91, `signoff run --only design,bench` |
| mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 100%, slice 90.0% and 95.0% | 46c7b91, `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 46c7b91, `signoff run --only coverage` |
| SEGMENTS | 192 to 320, nearest 22,000 cells | 256 (21,860 cells) | ac3a4bd, `runs/segments.rst` |
| tile setup at SS, 0.943 ns | WNS >= 0 | func met; -0.7 ps in `func_xboff` (2 endpoints) | scripts of d09aa91, run T5 |
| tile hold at FF | WNS >= 0 | -4.1 ps (1 endpoint) | scripts of d09aa91, run T5 |
| tile placed WNS at SS | >= -47 ps | +7.4 ps | ac3a4bd, run T2 |
| slice placed WNS at SS | >= -47 ps | +95.7 ps on the routed tile's views (run S1 gave -1.2 ps on a pre-tree view) | 80adf4c, run S2 |
| slice timing at global route | WNS >= 0 | setup +20.8 ps at SS, hold +8.1 ps at FF, no overflow | 80adf4c, run S3 |
| tile clock insertion and skew at SS | 250 ps and 50 ps (tile budget) | 218 to 254 ps, skew 37 ps | scripts of d09aa91, run T3 |
| slice clock insertion and skew | 595 ps and 100 ps | up to 609.5 ps at SS (miss), skew 92.7 ps, at global route | 80adf4c, run S3 |
| tile utilisation, start | 52% | core 48.7%, fence 48.9% (miss) | febdae5, `make channel-check` |
| tile utilisation, placed | about 52% | core 49.5%, fence 48.9%, ring 51.6% | ac3a4bd, run T2 |
| channels | at most 10 um | 4.128 um between tiles, 6.336 um at the sides | 6ae0399, run S1 |
| SLVT share | at most 25% of cells | 0% of 198,007 cells | febdae5, `make slvt-check` |
| tile IR drop | 0.6% a rail | VDD 0.46%, VDD_XB 0.54%, VSS 0.49% | scripts of d09aa91, run T5 |
| slice IR drop | 1.8% a rail | not measured yet | none |
| tile DRC and LVS | clean | pass | scripts of d09aa91, run T5 |
| scan | every flop but the reset synchronisers on a chain | tile 3,733 of 3,733; slice chains 8544/8544/7369/7359/83 | dccb159, `make checks-scan-tile checks-scan-slice` |
| four-state reset | no unknown output after reset | pass on RTL and synthesised netlists | dccb159, `make checks-four-state checks-four-state-netlist` |
| power-down | no unknown at a port or always-on flop | pass on the routed tile; slice level not written | dccb159, `make checks-power-down` |
| bump map | the rule of the specification | pass (34 bumps on 94.536 x 711.450 um) | 80adf4c, `make bump-check` |
| tile sign-off | SIGNOFF PASS | FAIL: slack and rtl (listed in `signoff/pending`) | scripts of d09aa91, run T5 |
| slice sign-off | SIGNOFF PASS | not run yet | none |

RTL freeze has not been declared. The open items are listed in
`signoff/pending`; the slice's detailed routing, GDS and sign-off, flat
timing on routed data and the slice-level power-down simulation have not
run yet.

## Use

    make ci              # the CI steps (what .ci/run calls)
    make tile-place      # tile: synthesis, floorplan, power grid, scan flops, placement
    make slice-place     # slice: synthesis with the tile as a block, floorplan, grid, placement
    make tile-check      # floorplan and scan targets of the placed tile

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
