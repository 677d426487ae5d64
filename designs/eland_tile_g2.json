{
  "top": "eland_tile",
  "files": [
    "rtl/eland_pkg.sv",
    "rtl/eland_iso_clamp.sv",
    "rtl/eland_clock_gate.sv",
    "rtl/eland_sync.sv",
    "rtl/eland_xbar.sv",
    "rtl/eland_slot_table.sv",
    "rtl/eland_fallback.sv",
    "rtl/eland_slot_seq.sv",
    "rtl/eland_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "chain_in_reset", "active": "high", "sync": true},
  "bench": {
    "top": "eland_tile_tb",
    "files": ["tb/eland_model_pkg.sv", "tb/eland_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=pairs +seed=1",
      "+test=slot_change +seed=2",
      "+test=readback +seed=3",
      "+test=errors +seed=4",
      "+test=power +seed=5",
      "+test=reset +seed=6",
      "+test=fallback +seed=14",
      "+test=workload",
      "+test=random +seed=15",
      "+test=random +seed=21",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/eland_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/grade2/eland_tile_func.sdc"]},
  "goal": {"figure": "tile_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
