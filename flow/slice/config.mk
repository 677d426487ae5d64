SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = eland_rt
export DESIGN_NICKNAME = eland_rt
export PLATFORM = asap7

# synthesis; the tile is hardened, so its RTL gives only the ports
include $(SLICE_ROOT)/flow/slice/rtl.mk
export VERILOG_FILES = $(addprefix $(SLICE_ROOT)/rtl/,$(SLICE_RTL_FILES))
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

# power grid: pitch of the M5 pairs, of a set of ten M7 straps over the
# tiles and of seven M8 and M9 straps, and the strap widths, in um
export SLICE_M5_PITCH ?= 2.7
export SLICE_M7_PITCH ?= 8.0
export SLICE_M7_WIDTH ?= 0.544
export SLICE_M89_PITCH ?= 20.0
export SLICE_M8_WIDTH ?= 1.84
export SLICE_M9_WIDTH ?= 1.84

# placement
export SLICE_PLACE_DENSITY ?= 0.75

# clock tree: threshold voltage of the trunk and tree buffers
export SLICE_CTS_CLOCK_VT ?= SL

# routing: setup WNS in ps below which detailed routing does not start
export SLICE_ROUTE_WNS_FLOOR ?= -30

# ECO: offset in ps of the end regions' mean register clock from the tiles'
# at which their delay lines aim, as the ECO session times it; flat timing
# read the offset within 2 ps of this session in runs S13 and S14
export SLICE_ECO_END_REGION_SHIFT_PS ?= 0

# ECO: hold allowance in ps of a path that ends at a tile pin, for the clock
# slew at the tile's clk pin that the tile views leave out; at grade 1 flat
# timing read hold into the tiles better than the views (run S13)
export SLICE_ECO_TILE_HOLD_ALLOWANCE_PS ?= 0

export NUM_CORES = 4
