# slice RTL in read order, for the slice's make rules and its ORFS
# configuration; the tile's modules give only the black box's ports
SLICE_RTL_FILES := \
  eland_pkg.sv \
  eland_iso_clamp.sv \
  eland_clock_gate.sv \
  eland_sync.sv \
  eland_reset_sync.sv \
  eland_xbar.sv \
  eland_slot_table.sv \
  eland_fallback.sv \
  eland_slot_seq.sv \
  eland_tile.sv \
  eland_apb.sv \
  eland_apb_cdc.sv \
  eland_cfg_master.sv \
  eland_slot_counter.sv \
  eland_power_seq.sv \
  eland_col_end.sv \
  eland_rt.sv
