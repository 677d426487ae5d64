# slice
SLICE_BUILD := $(BUILD)/slice
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_THREADS := 8
SLICE_OPENROAD := openroad -no_init -exit -threads $(SLICE_THREADS)

include flow/slice/rtl.mk
SLICE_RTL := $(addprefix rtl/,$(SLICE_RTL_FILES))

SLICE_SDC := $(CONSTRAINTS)/eland_rt_func.sdc
SLICE_VT ?= RVT LVT
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# routing layers of the slice: signals up to M7, M8 and M9 for the grid;
# clock nets on M6 and M7, the only layer free over the tiles
SLICE_SIGNAL_LAYERS := M2-M7
SLICE_CLOCK_LAYERS := M6-M7

# Tile views come from the tile's final database, or from the latest earlier
# one until it exists. Each corner is written in a session of its own, from
# constraints without a driving cell, because write_timing_model adds the
# driver into every arc.
TILE_VIEW_ODB ?= $(firstword $(wildcard $(addprefix $(TILE_RESULTS)/,6_final.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))
TILE_VIEW_SDC ?= $(CONSTRAINTS)/eland_tile_func.sdc
TILE_VIEW_VT ?= RVT LVT SLVT

# Slew at the tile pins in ps, from flat timing of run S5: clk is the mean
# over the eight tiles' clock root buffers, the other inputs the median of
# two tiles' data pins.
TILE_VIEW_CLOCK_SLEW_SS ?= 24
TILE_VIEW_CLOCK_SLEW_TT ?= 22
TILE_VIEW_CLOCK_SLEW_FF ?= 21
TILE_VIEW_INPUT_SLEW_SS ?= 19
TILE_VIEW_INPUT_SLEW_TT ?= 12
TILE_VIEW_INPUT_SLEW_FF ?= 9
TILE_VIEW_SLEWS = $(foreach corner,SS TT FF,$(TILE_VIEW_CLOCK_SLEW_$(corner)) $(TILE_VIEW_INPUT_SLEW_$(corner)))
SLICE_TILE_LEF ?= $(SLICE_VIEWS)/eland_tile.lef
SLICE_TILE_LIB ?= $(SLICE_VIEWS)/eland_tile_SS.lib
SLICE_TILE_LIB_FAST ?= $(SLICE_VIEWS)/eland_tile_FF.lib
# mean register latency of the tile, written beside each view
SLICE_TILE_CLOCK ?= $(patsubst %.lib,%.clock,$(SLICE_TILE_LIB) $(SLICE_TILE_LIB_FAST))
SLICE_TILE_GDS ?= $(TILE_RESULTS)/6_final.gds

SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/slice/config.mk \
  WORK_HOME=$(SLICE_BUILD) \
  RESULTS_DIR=$(abspath $(SLICE_RESULTS)) \
  REPORTS_DIR=$(abspath $(SLICE_REPORTS)) \
  LOG_DIR=$(abspath $(SLICE_LOGS)) \
  OBJECTS_DIR=$(abspath $(SLICE_BUILD)/objects) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) \
  ABC_CLOCK_PERIOD_IN_PS=$(CLOCK_PERIOD_PS) \
  ASAP7_USE_VT="$(SLICE_VT)" \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  NUM_CORES=$(SLICE_THREADS)

# settings of the own stages, read from the configuration, and the ones that
# each stage depends on
SLICE_CONFIG_SETTINGS = $(shell sed -n 's/^export \(SLICE_[A-Z0-9_]*\) ?= \(.*\)/\1=\2/p' flow/slice/config.mk)
SLICE_SETTINGS = $(foreach setting,$(SLICE_CONFIG_SETTINGS), \
  $(or $(filter $(firstword $(subst =, ,$(setting)))=%,$(GRADE_SLICE_SETTINGS)),$(setting)))
SLICE_PDN_SETTINGS = $(filter SLICE_M%,$(SLICE_SETTINGS))
SLICE_PLACE_SETTINGS = $(filter SLICE_PLACE_%,$(SLICE_SETTINGS))
SLICE_CTS_SETTINGS = $(filter SLICE_CTS_%,$(SLICE_SETTINGS))
SLICE_ROUTE_SETTINGS = $(filter SLICE_ROUTE_%,$(SLICE_SETTINGS))
SLICE_ECO_SETTINGS = $(filter SLICE_ECO_%,$(SLICE_SETTINGS))
SLICE_FLOORPLAN_SETTINGS = $(filter-out $(SLICE_PDN_SETTINGS) $(SLICE_PLACE_SETTINGS) $(SLICE_CTS_SETTINGS) $(SLICE_ROUTE_SETTINGS) $(SLICE_ECO_SETTINGS),$(SLICE_SETTINGS))

SLICE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  SLICE_RESULTS=$(SLICE_RESULTS) \
  SLICE_REPORTS=$(SLICE_REPORTS) \
  SLICE_SCRIPTS=flow/scripts \
  SLICE_NETLIST=$(SLICE_RESULTS)/1_synth.v \
  SLICE_SDC=$(SLICE_SDC) \
  SLICE_SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) \
  SLICE_CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS) \
  TILE_LEF=$(SLICE_TILE_LEF) \
  TILE_LIB=$(SLICE_TILE_LIB) \
  ASAP7_USE_VT="$(SLICE_VT)" \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  NUM_CORES=$(SLICE_THREADS) \
  $(SLICE_SETTINGS)

# From the clock tree on, the slow and the fast corner are timed together,
# and SLVT is loaded, in grade 1 for the clock cells alone.
SLICE_LAYOUT_VT := $(SLICE_VT) SLVT
SLICE_BACKEND_ENV = TILE_LIB_FAST=$(SLICE_TILE_LIB_FAST) ASAP7_USE_VT="$(SLICE_LAYOUT_VT)" \
  DONT_USE_CELLS="$(SLICE_DONT_USE) $(SLICE_LAYOUT_VT_DONT_USE)"

SLICE_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SLICE_LAYOUT_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
SLICE_KIT_GDS = $(foreach vt,$(SLICE_LAYOUT_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

# an openroad stage of the slice: script, log name, extra environment
define slice_stage
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	@echo "openroad $(1) > $(SLICE_LOGS)/$(2).log"
	@$(SLICE_ENV) $(3) /usr/bin/time -f 'elapsed %e s, peak memory %M kB' $(SLICE_OPENROAD) $(1) \
	  > $(SLICE_LOGS)/$(2).log 2>&1 || { tail -n 20 $(SLICE_LOGS)/$(2).log; exit 1; }
	@tail -n 1 $(SLICE_LOGS)/$(2).log
endef

# tile abstract: $(1) corner, $(2) LEF to write or empty
define slice_tile_view
	mkdir -p $(SLICE_VIEWS) $(SLICE_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_VIEW_ODB=$(TILE_VIEW_ODB) \
	  TILE_VIEW_SDC=$(TILE_VIEW_SDC) TILE_VIEW_VT="$(TILE_VIEW_VT)" TILE_VIEW_CORNER=$(1) \
	  TILE_VIEW_CLOCK_SLEW=$(TILE_VIEW_CLOCK_SLEW_$(1)) TILE_VIEW_INPUT_SLEW=$(TILE_VIEW_INPUT_SLEW_$(1)) \
	  TILE_VIEW_DIR=$(SLICE_VIEWS) TILE_VIEW_LEF=$(2) \
	  $(SLICE_OPENROAD) scripts/tile_abstract.tcl > $(SLICE_LOGS)/tile_views_$(1).log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/tile_views_$(1).log; exit 1; }
	@tail -n 1 $(SLICE_LOGS)/tile_views_$(1).log
endef

$(SLICE_STAMPS)/tile_views: FORCE
	@test -n "$(TILE_VIEW_ODB)" || { echo "no tile database: make tile-floorplan or tile-place first"; exit 1; }
	$(call stamp,$@,$(TILE_VIEW_ODB) $(TILE_VIEW_SDC) scripts/tile_abstract.tcl,$(TILE_VIEW_VT) $(TILE_VIEW_ODB) $(TILE_VIEW_SLEWS))

$(SLICE_VIEWS)/eland_tile.lef $(SLICE_VIEWS)/eland_tile_SS.lib &: $(SLICE_STAMPS)/tile_views
	$(call slice_tile_view,SS,$(SLICE_VIEWS)/eland_tile.lef)

$(SLICE_VIEWS)/eland_tile_TT.lib: $(SLICE_STAMPS)/tile_views
	$(call slice_tile_view,TT,)

$(SLICE_VIEWS)/eland_tile_FF.lib: $(SLICE_STAMPS)/tile_views
	$(call slice_tile_view,FF,)

# synthesis, with the tile as a black box
$(SLICE_STAMPS)/synth: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_SDC) flow/slice/rtl.mk flow/slice/config.mk flow/scripts/slice_synth_blackbox.tcl,$(SLICE_VT) $(SLICE_DONT_USE))

$(SLICE_RESULTS)/1_synth.v: $(SLICE_STAMPS)/synth
	rm -f $(SLICE_RESULTS)/1_* $(SLICE_RESULTS)/mem*.json $(SLICE_RESULTS)/clock_period.txt
	mkdir -p $(SLICE_LOGS)
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys 2>&1 | tail -n 40 > $(SLICE_LOGS)/1_synth.tail
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

# floorplan: tile column, end regions, pins and port buffers
$(SLICE_STAMPS)/floorplan: $(SLICE_RESULTS)/1_synth.v $(SLICE_TILE_LEF) $(SLICE_TILE_LIB) FORCE
	$(call stamp,$@,$(SLICE_RESULTS)/1_synth.v $(SLICE_TILE_LEF) $(SLICE_SDC) flow/scripts/slice_setup.tcl flow/scripts/slice_floorplan.tcl,$(SLICE_VT) $(SLICE_DONT_USE) $(SLICE_FLOORPLAN_SETTINGS))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan
	$(call slice_stage,flow/scripts/slice_floorplan.tcl,2_floorplan)

# power grid
$(SLICE_STAMPS)/pdn: $(SLICE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/scripts/slice_setup.tcl flow/scripts/slice_pdn.tcl,$(SLICE_PDN_SETTINGS))

$(SLICE_RESULTS)/2_pdn.odb: $(SLICE_STAMPS)/pdn
	$(call slice_stage,flow/scripts/slice_pdn.tcl,2_pdn)

# scan flops in place of the plain ones
$(SLICE_STAMPS)/scan: $(SLICE_RESULTS)/2_pdn.odb FORCE
	$(call stamp,$@,$< flow/scripts/slice_setup.tcl flow/scripts/slice_scan_swap.tcl,)

$(SLICE_RESULTS)/3_1_scan.odb: $(SLICE_STAMPS)/scan
	$(call slice_stage,flow/scripts/slice_scan_swap.tcl,3_1_scan)

# global placement of the slice's own logic
$(SLICE_STAMPS)/global_place: $(SLICE_RESULTS)/3_1_scan.odb FORCE
	$(call stamp,$@,$< $(SLICE_TILE_LIB) $(SLICE_SDC) flow/scripts/slice_setup.tcl flow/scripts/slice_global_place.tcl flow/scripts/spares.tcl,$(SLICE_PLACE_SETTINGS) $(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS))

$(SLICE_RESULTS)/3_2_global_place.odb: $(SLICE_STAMPS)/global_place
	$(call slice_stage,flow/scripts/slice_global_place.tcl,3_2_global_place)

# scan chains stitched by location
$(SLICE_STAMPS)/scan_stitch: $(SLICE_RESULTS)/3_2_global_place.odb FORCE
	$(call stamp,$@,$< flow/scripts/slice_setup.tcl flow/scripts/slice_scan_stitch.tcl,)

$(SLICE_RESULTS)/3_3_scan_stitch.odb: $(SLICE_STAMPS)/scan_stitch
	$(call slice_stage,flow/scripts/slice_scan_stitch.tcl,3_3_scan_stitch)

# repair, detailed placement, timing at SS and a picture
$(SLICE_STAMPS)/place: $(SLICE_RESULTS)/3_3_scan_stitch.odb FORCE
	$(call stamp,$@,$< $(SLICE_TILE_LIB) $(SLICE_SDC) flow/scripts/slice_setup.tcl flow/scripts/slice_place.tcl flow/scripts/spares.tcl flow/scripts/slice_image.py,$(SLICE_PLACE_SETTINGS) $(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS))

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place
	$(call slice_stage,flow/scripts/slice_place.tcl,3_place)
	$(PYTHON_EXE) flow/scripts/slice_image.py $(SLICE_RESULTS)/3_place.def $(SLICE_REPORTS)/3_place.png 1600 \
	  $(SLICE_KIT_LEFS) $(SLICE_TILE_LEF) > $(SLICE_LOGS)/3_place_image.log 2>&1

# clock trunk to the tiles and the end regions, the end regions' trees and
# the pclk tree, then setup and hold repair at both corners
SLICE_BACKEND_TCL := flow/scripts/slice_setup.tcl flow/scripts/slice_backend.tcl

$(SLICE_STAMPS)/cts: $(SLICE_RESULTS)/3_place.odb $(SLICE_TILE_LIB_FAST) FORCE
	$(call stamp,$@,$< $(SLICE_TILE_LIB) $(SLICE_TILE_LIB_FAST) $(SLICE_SDC) $(SLICE_BACKEND_TCL) flow/scripts/slice_cts.tcl,$(SLICE_CTS_SETTINGS))

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts
	$(call slice_stage,flow/scripts/slice_cts.tcl,4_cts,$(SLICE_BACKEND_ENV))

# global route, repair on its wires, detailed route
$(SLICE_STAMPS)/route: $(SLICE_RESULTS)/4_cts.odb $(SLICE_TILE_LIB_FAST) FORCE
	$(call stamp,$@,$< $(SLICE_TILE_LIB) $(SLICE_TILE_LIB_FAST) $(SLICE_SDC) $(SLICE_BACKEND_TCL) flow/scripts/slice_route.tcl,$(SLICE_ROUTE_SETTINGS) $(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS))

$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/route
	$(call slice_stage,flow/scripts/slice_route.tcl,5_route,$(SLICE_BACKEND_ENV))

# ECO on the routed slice, in rounds. A timing session at SS, TT and FF
# extracts each round's input; the round swaps threshold voltages, adds
# hold buffers, mends slew and capacitance and routes the slice again. The
# rounds stop at the first that finds no miss, and the last session times
# the result and writes the summary.
SLICE_ECO_TCL := flow/scripts/slice_eco.tcl flow/scripts/slice_eco_timing.tcl
SLICE_ECO_ENV = $(SLICE_BACKEND_ENV) TILE_LIB_TYPICAL=$(SLICE_VIEWS)/eland_tile_TT.lib

$(SLICE_STAMPS)/eco: $(SLICE_RESULTS)/5_route.odb $(SLICE_TILE_LIB_FAST) $(SLICE_VIEWS)/eland_tile_TT.lib FORCE
	$(call stamp,$@,$< $(SLICE_TILE_LIB) $(SLICE_TILE_LIB_FAST) $(SLICE_VIEWS)/eland_tile_TT.lib $(SLICE_TILE_CLOCK) $(SLICE_SDC) $(SLICE_BACKEND_TCL) $(SLICE_ECO_TCL),$(SLICE_SIGNAL_LAYERS) $(SLICE_CLOCK_LAYERS) $(SLICE_ECO_SETTINGS))

$(SLICE_RESULTS)/5_eco.odb: $(SLICE_STAMPS)/eco
	rm -f $(SLICE_RESULTS)/5_eco* $(SLICE_RESULTS)/5_route.spef $(SLICE_REPORTS)/5_eco*
	$(call slice_stage,flow/scripts/slice_eco_timing.tcl,5_eco_timing_5_route,$(SLICE_ECO_ENV) SLICE_ECO_INPUT=5_route)
	$(call slice_stage,flow/scripts/slice_eco.tcl,5_eco_1,$(SLICE_ECO_ENV) SLICE_ECO_ROUND=1)
	$(call slice_stage,flow/scripts/slice_eco_timing.tcl,5_eco_timing_5_eco_1,$(SLICE_ECO_ENV) SLICE_ECO_INPUT=5_eco_1)
	$(call slice_stage,flow/scripts/slice_eco.tcl,5_eco_2,$(SLICE_ECO_ENV) SLICE_ECO_ROUND=2)
	$(call slice_stage,flow/scripts/slice_eco_timing.tcl,5_eco_timing_5_eco_2,$(SLICE_ECO_ENV) SLICE_ECO_INPUT=5_eco_2)
	$(call slice_stage,flow/scripts/slice_eco.tcl,5_eco_3,$(SLICE_ECO_ENV) SLICE_ECO_ROUND=3)
	$(call slice_stage,flow/scripts/slice_eco_timing.tcl,5_eco_timing,$(SLICE_ECO_ENV) SLICE_ECO_INPUT=5_eco)

.PHONY: slice-eco
slice-eco: $(SLICE_RESULTS)/5_eco.odb

# Fill, final database, DEF, netlist and parasitics. The GDS is streamed from
# the DEF by KLayout with the kit's cells and the tile's GDS, through a
# run-time copy of the platform's .lyt whose LEF paths count from the
# results folder, where the DEF is.
SLICE_ROUTED ?= 5_eco
SLICE_LYT := $(SLICE_BUILD)/objects/klayout.lyt

$(SLICE_STAMPS)/final: $(SLICE_RESULTS)/$(SLICE_ROUTED).odb $(SLICE_TILE_LIB_FAST) FORCE
	$(call stamp,$@,$< $(SLICE_TILE_LIB) $(SLICE_TILE_LIB_FAST) $(SLICE_TILE_GDS) $(SLICE_SDC) $(SLICE_BACKEND_TCL) flow/scripts/slice_finish.tcl flow/scripts/spare_names.tcl flow/scripts/slice_image.py,$(SLICE_ROUTED))

$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds &: $(SLICE_STAMPS)/final
	@test -e $(SLICE_TILE_GDS) || { echo "no tile GDS $(SLICE_TILE_GDS): make tile-final first"; exit 1; }
	$(call slice_stage,flow/scripts/slice_finish.tcl,6_final,$(SLICE_BACKEND_ENV) SLICE_ROUTED=$(SLICE_ROUTED))
	@mkdir -p $(dir $(SLICE_LYT))
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(SLICE_LYT) \
	  --reference-dir $(SLICE_RESULTS) --lef-files $(SLICE_KIT_LEFS) $(SLICE_TILE_LEF)
	@echo "klayout def2stream > $(SLICE_LOGS)/6_gds.log"
	@klayout -zz -rd design_name=eland_rt -rd in_def=$(SLICE_RESULTS)/6_final.def \
	  -rd in_files="$(SLICE_KIT_GDS) $(SLICE_TILE_GDS)" -rd seal_file= -rd out_file=$(SLICE_RESULTS)/6_final.gds \
	  -rd tech_file=$(SLICE_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(SLICE_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(SLICE_LOGS)/6_gds.log; exit 1; }
	@! grep -q ERROR $(SLICE_LOGS)/6_gds.log || { grep ERROR $(SLICE_LOGS)/6_gds.log | head; exit 1; }
	$(PYTHON_EXE) flow/scripts/slice_image.py $(SLICE_RESULTS)/6_final.def $(SLICE_REPORTS)/6_final.png 1600 routes=M7 \
	  $(SLICE_KIT_LEFS) $(SLICE_TILE_LEF) > $(SLICE_LOGS)/6_final_image.log 2>&1

# pictures of the routed slice: the whole column, the south end and one tile pitch
.PHONY: slice-pictures
slice-pictures:
	@test -e $(SLICE_RESULTS)/6_final.def || { echo "no $(SLICE_RESULTS)/6_final.def: make slice-final first"; exit 1; }
	@mkdir -p $(SLICE_REPORTS) $(SLICE_LOGS)
	$(PYTHON_EXE) flow/scripts/slice_pictures.py $(SLICE_RESULTS)/6_final.def $(SLICE_REPORTS) \
	  $(SLICE_KIT_LEFS) $(SLICE_TILE_LEF) > $(SLICE_LOGS)/6_final_pictures.log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/6_final_pictures.log; exit 1; }

.PHONY: slice-views slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-scan-stitch \
  slice-place slice-cts slice-route slice-final slice-signoff
slice-views: $(SLICE_VIEWS)/eland_tile.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/eland_tile_$(corner).lib)
slice-synth: $(SLICE_RESULTS)/1_synth.v
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-pdn: $(SLICE_RESULTS)/2_pdn.odb
slice-scan: $(SLICE_RESULTS)/3_1_scan.odb
slice-global-place: $(SLICE_RESULTS)/3_2_global_place.odb
slice-scan-stitch: $(SLICE_RESULTS)/3_3_scan_stitch.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds

# The slice's whole sign-off. drc takes most of it at this size, so the
# tools' time-outs are stretched.
SLICE_SIGNOFF_OUT ?= $(SLICE_BUILD)/signoff
slice-signoff: slice-final
	signoff run signoff/eland_rt$(SIGNOFF_SUFFIX).toml -j $(SLICE_THREADS) --out $(SLICE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
