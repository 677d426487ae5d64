# hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist,
# SPEF, SDC by mode, the UPF, the bump map and the pin orders
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(BUILD)/handoff_logs
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_SLICE_VIEWS := $(SLICE_BUILD)/handoff_views

# the run that the manifest names, e.g. make handoff RUN=S6
RUN ?= unnamed

.PHONY: handoff handoff-collect slice-abstract pin-orders upf-check upf-check-tile upf-check-slice upf-check-case

# The slice's own views, one session a corner, from constraints without a
# driving cell. Its pins do not move after the floorplan.
$(HANDOFF_SLICE_VIEWS)/eland_rt.lef $(HANDOFF_SLICE_VIEWS)/eland_rt_SS.lib &: $(SLICE_RESULTS)/6_final.gds scripts/slice_abstract.tcl
	$(call slice_abstract_view,SS,$(HANDOFF_SLICE_VIEWS)/eland_rt.lef)

$(HANDOFF_SLICE_VIEWS)/eland_rt_TT.lib: $(SLICE_RESULTS)/6_final.gds scripts/slice_abstract.tcl
	$(call slice_abstract_view,TT,)

$(HANDOFF_SLICE_VIEWS)/eland_rt_FF.lib: $(SLICE_RESULTS)/6_final.gds scripts/slice_abstract.tcl
	$(call slice_abstract_view,FF,)

define slice_abstract_view
	@mkdir -p $(HANDOFF_SLICE_VIEWS) $(SLICE_LOGS)
	@echo "openroad scripts/slice_abstract.tcl $(1) > $(SLICE_LOGS)/slice_views_$(1).log"
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_SLICE_VIEWS) \
	  VIEW_VT="$(SLICE_VT)" VIEW_TILE_LEF=$(SLICE_TILE_LEF) VIEW_TILE_LIB=$(SLICE_VIEWS)/eland_tile_$(1).lib \
	  VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=$(SLICE_SDC) VIEW_LEF=$(2) \
	  openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/slice_abstract.tcl > $(SLICE_LOGS)/slice_views_$(1).log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/slice_views_$(1).log; exit 1; }
	@tail -n 1 $(SLICE_LOGS)/slice_views_$(1).log
endef

slice-abstract: $(HANDOFF_SLICE_VIEWS)/eland_rt.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/eland_rt_$(corner).lib)

# delivered pin orders, committed under views/
pin-orders: slice-views slice-abstract
	$(PYTHON_EXE) scripts/pin_order.py $(SLICE_TILE_LEF) eland_tile $(VIEWS)/eland_tile_pins.csv
	$(PYTHON_EXE) scripts/pin_order.py $(HANDOFF_SLICE_VIEWS)/eland_rt.lef eland_rt $(VIEWS)/eland_rt_pins.csv

# The UPF read by OpenROAD against each level's layout. The databases are
# named, not made: these targets never start a build, so they can run on
# whatever a run left (CI: UPF_TILE_ODB=$(TILE_RESULTS)/3_place.odb).
UPF_FILE ?= rtl/eland.upf
UPF_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
UPF_SLICE_ODB ?= $(SLICE_RESULTS)/6_final.odb

# file, level, database, log name
define upf_check
	@mkdir -p $(HANDOFF_LOGS)
	@test -e $(3) || { echo "no $(2) database $(3)"; exit 1; }
	@echo "openroad scripts/check_upf.tcl $(1) $(2) > $(HANDOFF_LOGS)/$(4).log"
	@UPF_FILE=$(1) UPF_LEVEL=$(2) UPF_ODB=$(3) UPF_BUMPS=$(VIEWS)/eland_rt_bumps.csv \
	  openroad -no_init -exit -threads 1 scripts/check_upf.tcl > $(HANDOFF_LOGS)/$(4).log 2>&1 \
	  || { grep -v '^\[INFO' $(HANDOFF_LOGS)/$(4).log | tail -n 20; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/$(4).log
endef

upf-check-tile:
	$(call upf_check,$(UPF_FILE),tile,$(UPF_TILE_ODB),upf_tile)

upf-check-slice:
	$(call upf_check,$(UPF_FILE),slice,$(UPF_SLICE_ODB),upf_slice)

upf-check: upf-check-tile upf-check-slice

# Each damaged UPF must fail the check with the message that its first line
# gives.
UPF_CASES := $(wildcard tests/cases/upf_*.upf)

upf-check-case:
	@test -n "$(UPF_CASES)" || { echo "no UPF cases in tests/cases"; exit 1; }
	@test -e $(UPF_TILE_ODB) || { echo "no tile database $(UPF_TILE_ODB)"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	@for case in $(UPF_CASES); do \
	  log=$(HANDOFF_LOGS)/case_$$(basename $$case .upf).log; \
	  expected=$$(sed -n '1s/^# expected failure: //p' $$case); \
	  test -n "$$expected" || { echo "FAIL: $$case names no expected failure"; exit 1; }; \
	  if UPF_FILE=$$case UPF_LEVEL=tile UPF_ODB=$(UPF_TILE_ODB) \
	    openroad -no_init -exit -threads 1 scripts/check_upf.tcl > $$log 2>&1; then \
	    echo "FAIL: $$case passes the UPF check"; exit 1; fi; \
	  grep -qF -- "$$expected" $$log \
	    || { echo "FAIL: $$case fails otherwise:"; grep '^FAIL' $$log; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done

# Build everything first, then check and collect in a second make, so that
# the check reads the finished databases.
handoff: tile-final slice-final slice-views slice-abstract pin-orders
	@$(MAKE) --no-print-directory handoff-collect

# collection alone, from what the build folders hold
handoff-collect: upf-check
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/eland_tile $(HANDOFF)/eland_rt
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/eland_tile/eland_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/eland_tile/eland_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/eland_tile/eland_tile.spef
	cp $(SLICE_TILE_LEF) $(HANDOFF)/eland_tile/eland_tile.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/eland_tile_$(corner).lib) $(HANDOFF)/eland_tile/
	cp $(CONSTRAINTS)/eland_tile_*.sdc $(HANDOFF)/eland_tile/
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/eland_rt/eland_rt.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/eland_rt/eland_rt.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/eland_rt/eland_rt.spef
	cp $(HANDOFF_SLICE_VIEWS)/eland_rt.lef $(HANDOFF)/eland_rt/eland_rt.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/eland_rt_$(corner).lib) $(HANDOFF)/eland_rt/
	cp $(CONSTRAINTS)/eland_rt_*.sdc $(HANDOFF)/eland_rt/
	cp rtl/eland.upf $(VIEWS)/eland_rt_bumps.csv $(VIEWS)/eland_rt_power_sources.toml $(HANDOFF)/
	cp $(VIEWS)/eland_tile_pins.csv $(VIEWS)/eland_rt_pins.csv $(HANDOFF)/
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) "$(RUN)"
