TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = eland_tile
export DESIGN_NICKNAME = eland_tile
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(addprefix $(TILE_ROOT)/rtl/, \
  eland_pkg.sv \
  eland_iso_clamp.sv \
  eland_clock_gate.sv \
  eland_sync.sv \
  eland_xbar.sv \
  eland_slot_table.sv \
  eland_fallback.sv \
  eland_slot_seq.sv \
  eland_tile.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TILE_ROOT)/flow/tile/synth.tcl

TILE_SDC ?= $(TILE_ROOT)/constraints/eland_tile_func.sdc
export SDC_FILE = $(TILE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 943

# slow corner for mapping; flops and clock buffers come from the first Vt
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT

# keep every module, so that the VDD_XB units and the wrappers' kit cells
# can be found by name in the database
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# clock gates are inferred for groups of at least this many registers
export TILE_CLOCK_GATE_MIN_FLOPS ?= 4

export NUM_CORES = 8
