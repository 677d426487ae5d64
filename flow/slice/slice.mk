# slice
SLICE_BUILD := build/slice
SLICE_RESULTS := $(SLICE_BUILD)/results
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_THREADS := 4
SLICE_OPENROAD := openroad -no_init -exit -threads $(SLICE_THREADS)

SLICE_RTL := $(addprefix rtl/, \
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

SLICE_SDC := constraints/eland_rt_func.sdc
SLICE_VT ?= RVT LVT
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Tile views come from the tile's placed database, or its floorplan until
# placement exists. Each corner is written in a session of its own, from
# constraints without a driving cell, because write_timing_model adds the
# driver into every arc.
TILE_VIEW_ODB ?= $(firstword $(wildcard build/tile/results/3_place.odb build/tile/results/2_floorplan.odb))
TILE_VIEW_SDC ?= constraints/eland_tile_func.sdc
TILE_VIEW_VT ?= RVT LVT SLVT
SLICE_TILE_LEF ?= $(SLICE_VIEWS)/eland_tile.lef
SLICE_TILE_LIB ?= $(SLICE_VIEWS)/eland_tile_SS.lib

SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/slice/config.mk \
  WORK_HOME=$(SLICE_BUILD) \
  RESULTS_DIR=$(abspath $(SLICE_RESULTS)) \
  REPORTS_DIR=$(abspath $(SLICE_REPORTS)) \
  LOG_DIR=$(abspath $(SLICE_LOGS)) \
  OBJECTS_DIR=$(abspath $(SLICE_BUILD)/objects) \
  SLICE_SDC=$(abspath $(SLICE_SDC)) \
  ASAP7_USE_VT="$(SLICE_VT)" \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  NUM_CORES=$(SLICE_THREADS)

# settings of the own stages, read from the configuration, and the ones that
# each stage depends on
SLICE_SETTINGS = $(shell sed -n 's/^export \(SLICE_[A-Z0-9_]*\) ?= \(.*\)/\1=\2/p' flow/slice/config.mk)
SLICE_PDN_SETTINGS = $(filter SLICE_M%,$(SLICE_SETTINGS))
SLICE_PLACE_SETTINGS = $(filter SLICE_PLACE_%,$(SLICE_SETTINGS))
SLICE_FLOORPLAN_SETTINGS = $(filter-out $(SLICE_PDN_SETTINGS) $(SLICE_PLACE_SETTINGS),$(SLICE_SETTINGS))

SLICE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  SLICE_RESULTS=$(SLICE_RESULTS) \
  SLICE_REPORTS=$(SLICE_REPORTS) \
  SLICE_SCRIPTS=flow/scripts \
  SLICE_NETLIST=$(SLICE_RESULTS)/1_synth.v \
  SLICE_SDC=$(SLICE_SDC) \
  TILE_LEF=$(SLICE_TILE_LEF) \
  TILE_LIB=$(SLICE_TILE_LIB) \
  ASAP7_USE_VT="$(SLICE_VT)" \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  NUM_CORES=$(SLICE_THREADS) \
  $(SLICE_SETTINGS)

SLICE_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)

# tile abstract: $(1) corner, $(2) LEF to write or empty
define slice_tile_view
	mkdir -p $(SLICE_VIEWS) $(SLICE_LOGS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_VIEW_ODB=$(TILE_VIEW_ODB) \
	  TILE_VIEW_SDC=$(TILE_VIEW_SDC) TILE_VIEW_VT="$(TILE_VIEW_VT)" TILE_VIEW_CORNER=$(1) \
	  TILE_VIEW_DIR=$(SLICE_VIEWS) TILE_VIEW_LEF=$(2) \
	  $(SLICE_OPENROAD) scripts/tile_abstract.tcl 2>&1 > $(SLICE_LOGS)/tile_views_$(1).log
endef

$(SLICE_STAMPS)/tile_views: FORCE
	@test -n "$(TILE_VIEW_ODB)" || { echo "no tile database: make tile-floorplan or tile-place first"; exit 1; }
	$(call stamp,$@,$(TILE_VIEW_ODB) $(TILE_VIEW_SDC) scripts/tile_abstract.tcl,$(TILE_VIEW_VT))

$(SLICE_VIEWS)/eland_tile.lef $(SLICE_VIEWS)/eland_tile_SS.lib &: $(SLICE_STAMPS)/tile_views
	$(call slice_tile_view,SS,$(SLICE_VIEWS)/eland_tile.lef)

$(SLICE_VIEWS)/eland_tile_TT.lib: $(SLICE_STAMPS)/tile_views
	$(call slice_tile_view,TT,)

$(SLICE_VIEWS)/eland_tile_FF.lib: $(SLICE_STAMPS)/tile_views
	$(call slice_tile_view,FF,)

# synthesis, with the tile as a black box
$(SLICE_STAMPS)/synth: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_SDC) flow/slice/config.mk flow/scripts/slice_synth_blackbox.tcl,$(SLICE_VT) $(SLICE_DONT_USE))

$(SLICE_RESULTS)/1_synth.v: $(SLICE_STAMPS)/synth
	rm -f $(SLICE_RESULTS)/1_* $(SLICE_RESULTS)/mem*.json $(SLICE_RESULTS)/clock_period.txt
	mkdir -p $(SLICE_LOGS)
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys 2>&1 | tail -n 40 > $(SLICE_LOGS)/1_synth.tail
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

# floorplan: tile column, end regions, pins and port buffers
$(SLICE_STAMPS)/floorplan: $(SLICE_RESULTS)/1_synth.v $(SLICE_TILE_LEF) $(SLICE_TILE_LIB) FORCE
	$(call stamp,$@,$(SLICE_RESULTS)/1_synth.v $(SLICE_TILE_LEF) $(SLICE_SDC) flow/scripts/slice_setup.tcl flow/scripts/slice_floorplan.tcl,$(SLICE_VT) $(SLICE_DONT_USE) $(SLICE_FLOORPLAN_SETTINGS))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_ENV) $(SLICE_OPENROAD) flow/scripts/slice_floorplan.tcl 2>&1 > $(SLICE_LOGS)/2_floorplan.log

# power grid
$(SLICE_STAMPS)/pdn: $(SLICE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/scripts/slice_setup.tcl flow/scripts/slice_pdn.tcl,$(SLICE_PDN_SETTINGS))

$(SLICE_RESULTS)/2_pdn.odb: $(SLICE_STAMPS)/pdn
	$(SLICE_ENV) $(SLICE_OPENROAD) flow/scripts/slice_pdn.tcl 2>&1 > $(SLICE_LOGS)/2_pdn.log

# placement of the slice's own logic, timing at SS and a picture
$(SLICE_STAMPS)/place: $(SLICE_RESULTS)/2_pdn.odb FORCE
	$(call stamp,$@,$< $(SLICE_TILE_LIB) $(SLICE_SDC) flow/scripts/slice_setup.tcl flow/scripts/slice_place.tcl flow/scripts/slice_image.py,$(SLICE_PLACE_SETTINGS))

$(SLICE_RESULTS)/3_place.odb: $(SLICE_STAMPS)/place
	$(SLICE_ENV) $(SLICE_OPENROAD) flow/scripts/slice_place.tcl 2>&1 > $(SLICE_LOGS)/3_place.log
	$(PYTHON_EXE) flow/scripts/slice_image.py $(SLICE_RESULTS)/3_place.def $(SLICE_REPORTS)/3_place.png 1600 \
	  $(SLICE_KIT_LEFS) $(SLICE_TILE_LEF) > $(SLICE_LOGS)/3_place_image.log 2>&1

.PHONY: slice-views slice-synth slice-floorplan slice-pdn slice-place
slice-views: $(SLICE_VIEWS)/eland_tile.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/eland_tile_$(corner).lib)
slice-synth: $(SLICE_RESULTS)/1_synth.v
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-pdn: $(SLICE_RESULTS)/2_pdn.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
