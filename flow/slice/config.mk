SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = eland_rt
export DESIGN_NICKNAME = eland_rt
export PLATFORM = asap7

# synthesis; the tile is hardened, so its RTL gives only the ports
export VERILOG_FILES = $(addprefix $(SLICE_ROOT)/rtl/, \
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
  eland_rt.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = eland_tile
export SYNTH_CANONICALIZE_TCL = $(SLICE_ROOT)/flow/scripts/slice_synth_blackbox.tcl

# The tile's LEF and Liberty (make slice-views) are read by the own stages
# only. Synthesis takes the black box from the tile's RTL ports: with the
# Liberty cell as the black box, slang's generate indices on the instances
# become parameters that the cell lacks, and elaboration stops.

SLICE_SDC ?= $(SLICE_ROOT)/constraints/eland_rt_func.sdc
export SDC_FILE = $(SLICE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 943

# slow corner for mapping; flops and clock buffers come from the first Vt
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT

# stock adder cells (FAx1, HAxp5) are slow at SS
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc

# floorplan: channels, end regions and row halos in um
export SLICE_SIDE_CHANNEL ?= 6.0
export SLICE_TILE_CHANNEL ?= 4.0
export SLICE_CORE_MARGIN ?= 0.54
export SLICE_END_UTIL ?= 0.50
export SLICE_END_MIN ?= 8.0
export SLICE_NORTH_UNIT ?= u_col_end_north.*
export SLICE_ROW_HALO_X ?= 0.5
export SLICE_ROW_HALO_Y ?= 0.54

# power grid: pitch of one VDD, VSS and VDD_XB set on M7 and on M8 and M9
export SLICE_M7_PITCH ?= 4.8
export SLICE_M89_PITCH ?= 12.0

# placement
export SLICE_PLACE_DENSITY ?= 0.75

export NUM_CORES = 4
