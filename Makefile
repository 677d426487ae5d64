SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES := 8

# Grade 1 is the released 1.06 GHz slice, grade 2 the same slice at
# 1.20 GHz. The grade picks the build folder, constraints and settings.
GRADE ?= 1
comma := ,
include flow/grade$(GRADE).mk

OPENROAD := /usr/bin/time -f 'elapsed %e s, peak memory %M kB' openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: all ci FORCE
all: tile-place

# tile
TILE_BUILD := $(BUILD)/tile
TILE_RESULTS := $(TILE_BUILD)/results
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_LOGS := $(TILE_BUILD)/logs
TILE_STAMPS := $(TILE_BUILD)/stamps

TILE_RTL := $(addprefix rtl/, \
  eland_pkg.sv \
  eland_iso_clamp.sv \
  eland_clock_gate.sv \
  eland_sync.sv \
  eland_xbar.sv \
  eland_slot_table.sv \
  eland_fallback.sv \
  eland_slot_seq.sv \
  eland_tile.sv)

TILE_SDC := $(CONSTRAINTS)/eland_tile_func.sdc

# threshold voltages of synthesis: the first gives the flops
TILE_VT ?= RVT LVT

# Layout adds SLVT, which grade 1 leaves to the clock cells.
TILE_LAYOUT_VT := $(TILE_VT) SLVT
TILE_LIBS := $(foreach vt,$(TILE_LAYOUT_VT),$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# the platform's list plus DFFHQx4, which has no scan twin; set here because
# the platform overwrites a design's list
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_LAYOUT_DONT_USE := $(TILE_DONT_USE) $(TILE_LAYOUT_VT_DONT_USE)

TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/tile/config.mk \
  WORK_HOME=$(TILE_BUILD) \
  RESULTS_DIR=$(abspath $(TILE_RESULTS)) \
  REPORTS_DIR=$(abspath $(TILE_REPORTS)) \
  LOG_DIR=$(abspath $(TILE_LOGS)) \
  OBJECTS_DIR=$(abspath $(TILE_BUILD)/objects) \
  TILE_SDC=$(abspath $(TILE_SDC)) \
  ABC_CLOCK_PERIOD_IN_PS=$(CLOCK_PERIOD_PS) \
  ASAP7_USE_VT="$(TILE_VT)" \
  DONT_USE_CELLS="$(TILE_DONT_USE)" \
  NUM_CORES=$(NUM_CORES)

# routing layers of the tile (M1 to M6 allowed)
TILE_SIGNAL_LAYERS := M2-M6
TILE_CLOCK_LAYERS := M4-M6

TILE_ENV := TILE_SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) TILE_CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) \
  TILE_RESULTS=$(TILE_RESULTS) TILE_REPORTS=$(TILE_REPORTS) \
  TILE_SDC=$(TILE_SDC) TILE_LIBS="$(TILE_LIBS)" TILE_DONT_USE="$(TILE_LAYOUT_DONT_USE)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_VT="$(TILE_VT)" TILE_M5_PITCH=$(TILE_M5_PITCH)

# A stage runs again when the content of its inputs or its settings change,
# not their dates: each stamp is rewritten only when its hash changes.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -c1-64; echo '$(3)$(GRADE_STAMP)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# an openroad stage: script, log name, extra environment
define run_stage
	@mkdir -p $(TILE_LOGS)
	@echo "openroad $(1) > $(TILE_LOGS)/$(2).log"
	@$(TILE_ENV) $(3) $(OPENROAD) $(1) > $(TILE_LOGS)/$(2).log 2>&1 || { tail -n 20 $(TILE_LOGS)/$(2).log; exit 1; }
	@tail -n 1 $(TILE_LOGS)/$(2).log
endef

$(TILE_STAMPS)/synth: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TILE_SDC) flow/tile/config.mk flow/tile/synth.tcl,$(TILE_VT) $(TILE_DONT_USE))

$(TILE_RESULTS)/1_synth.v: $(TILE_STAMPS)/synth
	rm -f $(TILE_RESULTS)/1_* $(TILE_RESULTS)/mem*.json $(TILE_RESULTS)/clock_period.txt
	mkdir -p $(TILE_LOGS)
	@echo "ORFS synth > $(TILE_LOGS)/1_synth_make.log"
	@/usr/bin/time -f 'elapsed %e s, peak memory %M kB' $(TILE_ORFS) synth > $(TILE_LOGS)/1_synth_make.log 2>&1 || { tail -n 20 $(TILE_LOGS)/1_synth_make.log; exit 1; }
	@tail -n 1 $(TILE_LOGS)/1_synth_make.log
	cp $(TILE_RESULTS)/1_2_yosys.v $@

# Sizing pass: floorplan from the netlist's estimate, grid, scan flops,
# port buffers and global placement, then the cell area that the floorplan
# is sized from
TILE_SIZING := $(TILE_BUILD)/sizing
TILE_SIZING_ENV := TILE_RESULTS=$(TILE_SIZING)/results TILE_REPORTS=$(TILE_SIZING)/reports

$(TILE_STAMPS)/sizing: $(TILE_RESULTS)/1_synth.v FORCE
	$(call stamp,$@,$< $(TILE_RESULTS)/1_synth.odb $(TILE_SDC) $(TILE_LIBS) flow/scripts/tile_load.tcl \
	  flow/scripts/tile_floorplan.tcl flow/scripts/tile_pdn.tcl flow/scripts/scan_swap.tcl \
	  flow/scripts/tile_global_place.tcl flow/scripts/spares.tcl flow/scripts/tile_area.tcl,$(TILE_VT) $(TILE_SIGNAL_LAYERS) $(TILE_CLOCK_LAYERS) $(TILE_M5_PITCH))

$(TILE_SIZING)/area.txt: $(TILE_STAMPS)/sizing
	mkdir -p $(TILE_SIZING)/results
	cp $(TILE_RESULTS)/1_synth.odb $(TILE_SIZING)/results/
	$(call run_stage,flow/scripts/tile_floorplan.tcl,sizing_2_floorplan,$(TILE_SIZING_ENV) TILE_AREA_FILE=)
	$(call run_stage,flow/scripts/tile_pdn.tcl,sizing_2_pdn,$(TILE_SIZING_ENV))
	$(call run_stage,flow/scripts/scan_swap.tcl,sizing_3_1_scan,$(TILE_SIZING_ENV))
	$(call run_stage,flow/scripts/tile_global_place.tcl,sizing_3_2_global_place,$(TILE_SIZING_ENV))
	$(call run_stage,flow/scripts/tile_area.tcl,sizing_area,$(TILE_SIZING_ENV) TILE_AREA_OUT=$@)

$(TILE_STAMPS)/floorplan: $(TILE_RESULTS)/1_synth.v $(TILE_SIZING)/area.txt FORCE
	$(call stamp,$@,$< $(TILE_RESULTS)/1_synth.odb $(TILE_SIZING)/area.txt flow/scripts/tile_load.tcl flow/scripts/tile_floorplan.tcl,$(TILE_VT))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(call run_stage,flow/scripts/tile_floorplan.tcl,2_floorplan,TILE_AREA_FILE=$(TILE_SIZING)/area.txt)

$(TILE_STAMPS)/pdn: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/scripts/tile_load.tcl flow/scripts/tile_pdn.tcl,$(TILE_M5_PITCH))

$(TILE_RESULTS)/2_pdn.odb: $(TILE_STAMPS)/pdn
	$(call run_stage,flow/scripts/tile_pdn.tcl,2_pdn)

$(TILE_STAMPS)/scan: $(TILE_RESULTS)/2_pdn.odb FORCE
	$(call stamp,$@,$< flow/scripts/tile_load.tcl flow/scripts/scan_swap.tcl,)

$(TILE_RESULTS)/3_1_scan.odb: $(TILE_STAMPS)/scan
	$(call run_stage,flow/scripts/scan_swap.tcl,3_1_scan)

$(TILE_STAMPS)/global_place: $(TILE_RESULTS)/3_1_scan.odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) $(TILE_LIBS) flow/scripts/tile_load.tcl flow/scripts/tile_global_place.tcl flow/scripts/spares.tcl,$(TILE_SIGNAL_LAYERS) $(TILE_CLOCK_LAYERS))

$(TILE_RESULTS)/3_2_global_place.odb: $(TILE_STAMPS)/global_place
	$(call run_stage,flow/scripts/tile_global_place.tcl,3_2_global_place)

$(TILE_STAMPS)/place: $(TILE_RESULTS)/3_2_global_place.odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) $(TILE_LIBS) flow/scripts/tile_load.tcl flow/scripts/tile_place.tcl flow/scripts/spares.tcl,)

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place
	$(call run_stage,flow/scripts/tile_place.tcl,3_place)

$(TILE_STAMPS)/reports: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) flow/scripts/tile_load.tcl flow/scripts/reports.tcl flow/scripts/tile_picture.py,)

$(TILE_REPORTS)/3_place_timing.rpt: $(TILE_STAMPS)/reports
	mkdir -p $(TILE_REPORTS)
	$(call run_stage,flow/scripts/reports.tcl,3_place_reports,TILE_STAGE=3_place)
	@$(TILE_ENV) $(PYTHON_EXE) flow/scripts/tile_picture.py $(TILE_RESULTS)/3_place.def $(TILE_REPORTS)/3_place.png \
	  > $(TILE_LOGS)/3_place_picture.log 2>&1 || { grep -v Warning $(TILE_LOGS)/3_place_picture.log | tail -n 20; exit 1; }

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-global-place tile-place tile-check tile-check-case
tile-synth: $(TILE_RESULTS)/1_synth.v
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-pdn: $(TILE_RESULTS)/2_pdn.odb
tile-scan: $(TILE_RESULTS)/3_1_scan.odb
tile-global-place: $(TILE_RESULTS)/3_2_global_place.odb
tile-place: $(TILE_RESULTS)/3_place.odb $(TILE_REPORTS)/3_place_timing.rpt

# placed tile and flow settings against the floorplan and scan targets
TILE_CHECK_ODB ?= $(TILE_RESULTS)/3_place.odb
tile-check: $(TILE_CHECK_ODB)
	@$(TILE_ENV) TILE_CHECK_ODB=$(TILE_CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# the same check on a damaged copy of the placed tile must fail
tile-check-case: $(TILE_RESULTS)/3_place.odb
	@! $(TILE_ENV) TILE_CHECK_ODB=$< TILE_CHECK_CASE=tests/cases/tile_floorplan_damaged.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl

# back end: scan chains, clock tree, routing, fill and GDS, views. From the
# clock tree on, the stages time and repair the slow and the fast corner.
TILE_FAST_LIBS := $(foreach vt,$(TILE_LAYOUT_VT),$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*)))
TILE_CLOCK_VT := SL
TILE_BACKEND_ENV := TILE_FAST_LIBS="$(TILE_FAST_LIBS)" TILE_CLOCK_VT=$(TILE_CLOCK_VT) TILE_VT="$(TILE_LAYOUT_VT)"
TILE_BACKEND_TCL := flow/scripts/tile_load.tcl flow/scripts/tile_backend.tcl

$(TILE_STAMPS)/scan_stitch: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) flow/scripts/tile_load.tcl flow/scripts/tile_scan_stitch.tcl,)

$(TILE_RESULTS)/3_3_scan_stitch.odb: $(TILE_STAMPS)/scan_stitch
	$(call run_stage,flow/scripts/tile_scan_stitch.tcl,3_3_scan_stitch)

$(TILE_STAMPS)/cts: $(TILE_RESULTS)/3_3_scan_stitch.odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) $(TILE_LIBS) $(TILE_FAST_LIBS) $(TILE_BACKEND_TCL) flow/scripts/tile_cts.tcl,$(TILE_CLOCK_VT))

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts
	$(call run_stage,flow/scripts/tile_cts.tcl,4_cts,$(TILE_BACKEND_ENV))

$(TILE_STAMPS)/route: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) $(TILE_LIBS) $(TILE_FAST_LIBS) $(TILE_BACKEND_TCL) flow/scripts/tile_route.tcl,$(TILE_SIGNAL_LAYERS) $(TILE_CLOCK_LAYERS))

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route
	$(call run_stage,flow/scripts/tile_route.tcl,5_route,$(TILE_BACKEND_ENV))

# ECO on the routed tile: threshold voltage swaps found on extracted wires
# in each functional mode, then applied to the router's database
TILE_ECO_ENV = $(TILE_BACKEND_ENV) TILE_ECO_VT_STEPS="$(TILE_ECO_VT_STEPS)" TILE_ECO_FLOP_VT_STEPS="$(TILE_ECO_FLOP_VT_STEPS)" TILE_ECO_SETUP_TARGET=$(TILE_ECO_SETUP_TARGET) TILE_ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN)

$(TILE_STAMPS)/eco: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) $(CONSTRAINTS)/eland_tile_func_xboff.sdc $(TILE_LIBS) $(TILE_FAST_LIBS) $(TILE_BACKEND_TCL) flow/scripts/tile_eco.tcl flow/scripts/route_retry.tcl,$(TILE_ECO_VT_STEPS) $(TILE_ECO_FLOP_VT_STEPS) $(TILE_ECO_SETUP_TARGET) $(TILE_ECO_SLEW_MARGIN))

$(TILE_RESULTS)/5_eco.odb: $(TILE_STAMPS)/eco
	rm -f $(TILE_REPORTS)/5_eco_swaps_*.txt
	$(call run_stage,flow/scripts/tile_eco.tcl,5_eco_func,$(TILE_ECO_ENV) TILE_ECO_MODE=func TILE_ECO_SWAPS=)
	$(call run_stage,flow/scripts/tile_eco.tcl,5_eco_func_xboff,$(TILE_ECO_ENV) TILE_ECO_MODE=func_xboff \
	  TILE_ECO_SWAPS=5_eco_swaps_func.txt)
	$(call run_stage,flow/scripts/tile_eco.tcl,5_eco,$(TILE_ECO_ENV) TILE_ECO_MODE=apply \
	  TILE_ECO_SWAPS="5_eco_swaps_func.txt 5_eco_swaps_func_xboff.txt")

# threshold trim of the routed ECO database: swaps only, timed on the
# routed wires' extraction, in each functional mode, asking this setup slack
# in ps
TILE_TRIM_SETUP_TARGET ?= 3.0
TILE_TRIM_ENV = $(TILE_BACKEND_ENV) TILE_ECO_VT_STEPS="$(TILE_ECO_VT_STEPS)" TILE_ECO_FLOP_VT_STEPS="$(TILE_ECO_FLOP_VT_STEPS)" TILE_TRIM_SETUP_TARGET=$(TILE_TRIM_SETUP_TARGET)

$(TILE_STAMPS)/trim: $(TILE_RESULTS)/5_eco.odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) $(CONSTRAINTS)/eland_tile_func_xboff.sdc $(TILE_LIBS) $(TILE_FAST_LIBS) $(TILE_BACKEND_TCL) flow/scripts/tile_eco_trim.tcl,$(TILE_ECO_VT_STEPS) $(TILE_ECO_FLOP_VT_STEPS) $(TILE_TRIM_SETUP_TARGET))

$(TILE_RESULTS)/5_trim.odb: $(TILE_STAMPS)/trim
	rm -f $(TILE_REPORTS)/5_trim_swaps_*.txt $(TILE_RESULTS)/5_trim.spef
	$(call run_stage,flow/scripts/tile_eco_trim.tcl,5_trim_func,$(TILE_TRIM_ENV) TILE_TRIM_MODE=func TILE_TRIM_SWAPS=)
	$(call run_stage,flow/scripts/tile_eco_trim.tcl,5_trim_func_xboff,$(TILE_TRIM_ENV) TILE_TRIM_MODE=func_xboff \
	  TILE_TRIM_SWAPS=5_trim_swaps_func.txt)
	$(call run_stage,flow/scripts/tile_eco_trim.tcl,5_trim,$(TILE_TRIM_ENV) TILE_TRIM_MODE=apply \
	  TILE_TRIM_SWAPS="5_trim_swaps_func.txt 5_trim_swaps_func_xboff.txt")

# fill, final database, DEF and netlist; the GDS is streamed from the DEF by
# KLayout with a run-time copy of the platform's .lyt whose LEF paths count
# from the results folder, where the DEF is
TILE_LYT := $(TILE_BUILD)/objects/klayout.lyt
TILE_GDS_VT := $(foreach vt,$(TILE_LAYOUT_VT),$(vt:VT=))
TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TILE_GDS_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,$(TILE_GDS_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the routed database that the final stage fills: the ECO's (5_eco) or the
# trim's (5_trim), by grade

$(TILE_STAMPS)/final: $(TILE_RESULTS)/$(TILE_ROUTED).odb FORCE
	$(call stamp,$@,$< $(TILE_SDC) $(TILE_BACKEND_TCL) flow/scripts/tile_finish.tcl flow/scripts/spare_names.tcl flow/scripts/tile_final_picture.py,$(TILE_LAYOUT_VT) $(TILE_ROUTED))

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds &: $(TILE_STAMPS)/final
	$(call run_stage,flow/scripts/tile_finish.tcl,6_final,$(TILE_BACKEND_ENV) TILE_ROUTED=$(TILE_ROUTED))
	@mkdir -p $(dir $(TILE_LYT))
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TILE_LYT) \
	  --reference-dir $(TILE_RESULTS) --lef-files $(TILE_LEFS)
	@echo "klayout def2stream > $(TILE_LOGS)/6_gds.log"
	@klayout -zz -rd design_name=eland_tile -rd in_def=$(TILE_RESULTS)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd out_file=$(TILE_RESULTS)/6_final.gds \
	  -rd tech_file=$(TILE_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TILE_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(TILE_LOGS)/6_gds.log; exit 1; }
	@! grep -q ERROR $(TILE_LOGS)/6_gds.log || { grep ERROR $(TILE_LOGS)/6_gds.log | head; exit 1; }
	@$(TILE_ENV) $(PYTHON_EXE) flow/scripts/tile_final_picture.py $(TILE_RESULTS)/6_final.def $(TILE_REPORTS)/6_final.png \
	  > $(TILE_LOGS)/6_final_picture.log 2>&1 || { grep -v Warning $(TILE_LOGS)/6_final_picture.log | tail -n 20; exit 1; }

# The views of the routed tile (LEF abstract and Liberty at SS, TT and FF,
# one session a corner) are written by the slice's view rules, here pointed
# at the final database.
.PHONY: tile-scan-stitch tile-cts tile-route tile-eco tile-trim tile-final tile-views tile-signoff
tile-scan-stitch: $(TILE_RESULTS)/3_3_scan_stitch.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-eco: $(TILE_RESULTS)/5_eco.odb
tile-trim: $(TILE_RESULTS)/5_trim.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-views: $(TILE_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory slice-views TILE_VIEW_ODB=$(TILE_RESULTS)/6_final.odb

# the tile's whole sign-off, about a quarter of an hour on 8 threads
TILE_SIGNOFF_OUT ?= $(TILE_BUILD)/signoff
tile-signoff: tile-final
	signoff run signoff/eland_tile$(SIGNOFF_SUFFIX).toml $(TILE_SIGNOFF_VARS) -j $(NUM_CORES) --out $(TILE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# delay per length of a repeated M7 trunk stage, on the kit's extraction
.PHONY: trunk-segment
trunk-segment:
	mkdir -p build/trunk_segment
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TRUNK_SEGMENT_DIR=build/trunk_segment \
	  openroad -no_init -exit -threads 1 scripts/trunk_segment.tcl > build/trunk_segment/run.log 2>&1 \
	  || { tail -n 20 build/trunk_segment/run.log; exit 1; }
	cat build/trunk_segment/trunk_segment.txt

-include flow/slice/slice.mk
-include flow/checks.mk
-include flow/static.mk
-include flow/handoff.mk
-include flow/eco.mk

# continuous integration: every step runs, prints 'ci step NAME: passed' or
# 'failed', and a failed step fails make at the end
CI_OUT := $(BUILD)/ci
CI_TILE_SIGNOFF = signoff run signoff/eland_tile$(SIGNOFF_SUFFIX).toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CI_OUT)/eland_tile
CI_SLICE_SIGNOFF = signoff run signoff/eland_rt$(SIGNOFF_SUFFIX).toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CI_OUT)/eland_rt
CI_TILE_EARLY = signoff run signoff/eland_tile$(SIGNOFF_SUFFIX).toml --early $(TILE_RESULTS)/3_place.odb -j $(NUM_CORES) --out $(CI_OUT)/eland_tile.early
CI_SLICE_EARLY = signoff run signoff/eland_rt$(SIGNOFF_SUFFIX).toml --early $(SLICE_BUILD)/results/1_synth.v -j $(NUM_CORES) --out $(CI_OUT)/eland_rt.early

define ci_step
	@echo "ci step $(1): started"
	@if $(2); then echo "ci step $(1): passed"; else echo "ci step $(1): failed"; touch $(CI_OUT)/failed; fi
endef

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/failed
	$(call ci_step,tile-signoff,$(CI_TILE_SIGNOFF))
	$(call ci_step,slice-signoff,$(CI_SLICE_SIGNOFF))
	$(call ci_step,tile-place,$(MAKE) --no-print-directory tile-place)
	$(call ci_step,tile-early,$(MAKE) --no-print-directory tile-place && $(CI_TILE_EARLY))
	$(call ci_step,tile-check,$(MAKE) --no-print-directory tile-check)
	$(call ci_step,upf-check,$(MAKE) --no-print-directory upf-check-tile upf-check-case UPF_TILE_ODB=$(TILE_RESULTS)/3_place.odb)
	$(call ci_step,slice-synth,$(MAKE) --no-print-directory slice-synth)
	$(call ci_step,slice-early,$(MAKE) --no-print-directory slice-synth && $(CI_SLICE_EARLY))
	@$(MAKE) --no-print-directory GRADE=2 ci-grade2 || touch $(CI_OUT)/failed
	@test ! -e $(CI_OUT)/failed

# Grade 2 shares grade 1's RTL, so its mutants and coverage are grade 1's.
.PHONY: ci-grade2
ci-grade2:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/failed
	$(call ci_step,grade2-tile-signoff,$(subst $(comma)mutants$(comma)coverage,,$(CI_TILE_SIGNOFF)))
	$(call ci_step,grade2-slice-signoff,$(subst $(comma)mutants$(comma)coverage,,$(CI_SLICE_SIGNOFF)))
	$(call ci_step,grade2-tile-place,$(MAKE) --no-print-directory tile-place)
	$(call ci_step,grade2-tile-early,$(MAKE) --no-print-directory tile-place && $(CI_TILE_EARLY))
	$(call ci_step,grade2-tile-check,$(MAKE) --no-print-directory tile-check)
	$(call ci_step,grade2-slice-synth,$(MAKE) --no-print-directory slice-synth)
	$(call ci_step,grade2-slice-early,$(MAKE) --no-print-directory slice-synth && $(CI_SLICE_EARLY))
	@test ! -e $(CI_OUT)/failed

# Every level to GDS with its ECO, both whole sign-off runs, the own checks
# and the hand-off views. Each step runs to its end; a failed one fails make
# at the end. It takes hours and runs outside CI.
SIGNOFF_ALL_OUT := $(BUILD)/signoff_all

define signoff_step
	@echo "signoff step $(1): started"
	@if $(MAKE) --no-print-directory $(1); then echo "signoff step $(1): passed"; \
	  else echo "signoff step $(1): failed"; touch $(SIGNOFF_ALL_OUT)/failed; fi
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_ALL_OUT)
	@rm -f $(SIGNOFF_ALL_OUT)/failed
	$(call signoff_step,tile-signoff)
	$(call signoff_step,slice-signoff)
	$(call signoff_step,checks-sim)
	$(call signoff_step,static-check)
	$(call signoff_step,handoff)
	@test ! -e $(SIGNOFF_ALL_OUT)/failed
