{
  "top": "eland_rt",
  "files": [
    "rtl/eland_pkg.sv",
    "rtl/eland_iso_clamp.sv",
    "rtl/eland_clock_gate.sv",
    "rtl/eland_sync.sv",
    "rtl/eland_reset_sync.sv",
    "rtl/eland_xbar.sv",
    "rtl/eland_slot_table.sv",
    "rtl/eland_fallback.sv",
    "rtl/eland_slot_seq.sv",
    "rtl/eland_tile.sv",
    "rtl/eland_apb.sv",
    "rtl/eland_apb_cdc.sv",
    "rtl/eland_cfg_master.sv",
    "rtl/eland_slot_counter.sv",
    "rtl/eland_power_seq.sv",
    "rtl/eland_col_end.sv",
    "rtl/eland_rt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "por_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eland_rt_tb",
    "files": ["tb/eland_model_pkg.sv", "tb/eland_slice_model_pkg.sv", "tb/eland_rt_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=routes",
      "+test=slot_change",
      "+test=registers",
      "+test=arbiter",
      "+test=power",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_power",
      "+test=phase",
      "+test=routes +seed=2",
      "+test=power +seed=2 +core_period_ns=20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/eland_model_pkg.sv",
  "macros": ["eland_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/grade2/eland_rt_func.sdc"]},
  "goal": {"figure": "slice_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Process variation tolerance in networks-on-chip, section 3.5"]}
}
