# own static checks: bump map, SLVT share, tile utilisation and slice
# channels, flat timing of the slice with its eight tiles
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
STATIC_OUT := $(BUILD)/checks_static
STATIC_THREADS := 2
STATIC_OPENROAD := openroad -no_init -exit -threads $(STATIC_THREADS)
STATIC_ODB_PYTHON := openroad -python -no_init -exit -threads $(STATIC_THREADS)
STATIC_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
STATIC_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the latest database of each level
STATIC_TILE_ODB ?= $(firstword $(wildcard $(BUILD)/tile/results/6_final.odb $(BUILD)/tile/results/3_place.odb))
STATIC_TILE_START_ODB ?= $(BUILD)/tile/results/3_2_global_place.odb
STATIC_TILE_PLACED_ODB ?= $(BUILD)/tile/results/3_place.odb
STATIC_SLICE_ODB ?= $(firstword $(wildcard $(BUILD)/slice/results/6_final.odb $(BUILD)/slice/results/3_place.odb))
STATIC_FLOORPLAN ?= $(firstword $(wildcard $(BUILD)/slice/floorplan.txt $(BUILD)/slice/reports/2_floorplan.rpt))

# Netlists are the flow's final ones, or else written from the latest
# database without tap, fill and decap cells.
STATIC_TILE_NETLIST ?= $(firstword $(wildcard $(BUILD)/tile/results/6_final.v) $(STATIC_OUT)/netlists/eland_tile.v)
STATIC_SLICE_NETLIST ?= $(firstword $(wildcard $(BUILD)/slice/results/6_final.v) $(STATIC_OUT)/netlists/eland_rt.v)

# ASAP7 has one set of extraction rules, so both corners read the same SPEF
# unless they are given apart
STATIC_TILE_SPEF ?= $(wildcard $(BUILD)/tile/results/6_final.spef)
STATIC_SLICE_SPEF ?= $(wildcard $(BUILD)/slice/results/6_final.spef)
STATIC_TILE_SPEF_SS ?= $(STATIC_TILE_SPEF)
STATIC_TILE_SPEF_TT ?= $(STATIC_TILE_SPEF)
STATIC_TILE_SPEF_FF ?= $(STATIC_TILE_SPEF)
STATIC_SLICE_SPEF_SS ?= $(STATIC_SLICE_SPEF)
STATIC_SLICE_SPEF_FF ?= $(STATIC_SLICE_SPEF)

# the tile's Liberty views, checked against the tile's netlist and SPEF at
# each corner with the slews that the views were written with
STATIC_TILE_VIEWS ?= $(SLICE_VIEWS)
STATIC_VIEW_CORNERS := SS TT FF

# the clock tree exists only in the final databases
STATIC_CLOCK_TREE ?= $(if $(and $(filter %6_final.odb,$(STATIC_TILE_ODB)),$(filter %6_final.odb,$(STATIC_SLICE_ODB))),1,0)

STATIC_MODES := func func_xboff shift
STATIC_CORNERS := SS FF

# A written netlist is refreshed when its database is newer. The databases
# are not prerequisites, so that no check starts a flow stage.
define static_netlist
	@if [ "$(1)" = "$(STATIC_OUT)/netlists/$(3).v" ]; then \
	  test -n "$(2)" || { echo "no $(3) database to write a netlist from"; exit 1; }; \
	  mkdir -p $(STATIC_OUT)/netlists; \
	  if [ ! -e $(1) -o $(2) -nt $(1) ]; then \
	    echo "openroad scripts/write_netlist.tcl > $(1).log"; \
	    NETLIST_ODB=$(2) NETLIST_OUT=$(1) $(STATIC_OPENROAD) scripts/write_netlist.tcl > $(1).log 2>&1 \
	      || { tail -n 20 $(1).log; exit 1; }; \
	  fi; \
	  tail -n 1 $(1).log; \
	else \
	  echo "netlist $(1) from the flow"; \
	fi
endef

.PHONY: static-netlists
static-netlists:
	$(call static_netlist,$(STATIC_TILE_NETLIST),$(STATIC_TILE_ODB),eland_tile)
	$(call static_netlist,$(STATIC_SLICE_NETLIST),$(STATIC_SLICE_ODB),eland_rt)

.PHONY: bump-map bump-check bump-check-case slvt-check slvt-check-case channel-check channel-check-case
.PHONY: flat-timing flat-timing-case flat-timing-trunk-case flat-timing-ports-case tile-view-check tile-view-check-case static-check static-check-case

# bump map and the IR analysis feed points, both committed under views/
bump-map:
	@test -n "$(STATIC_FLOORPLAN)" -a -n "$(STATIC_SLICE_ODB)" || { echo "no slice floorplan report or database"; exit 1; }
	$(STATIC_ODB_PYTHON) scripts/bump_map.py --floorplan $(STATIC_FLOORPLAN) --map $(VIEWS)/eland_rt_bumps.csv \
	  --odb $(STATIC_SLICE_ODB) --sources $(VIEWS)/eland_rt_power_sources.toml

bump-check:
	@mkdir -p $(STATIC_OUT)
	$(STATIC_ODB_PYTHON) scripts/check_bump_map.py --map $(VIEWS)/eland_rt_bumps.csv \
	  --odb $(or $(STATIC_SLICE_ODB),$(BUILD)/slice/results/6_final.odb) --signoff signoff/eland_rt$(SIGNOFF_SUFFIX).toml

bump-check-case:
	@mkdir -p $(STATIC_OUT)
	$(PYTHON_EXE) tests/cases/bump_map_swapped.py $(VIEWS)/eland_rt_bumps.csv $(STATIC_OUT)/bumps_swapped.csv
	@! $(STATIC_ODB_PYTHON) scripts/check_bump_map.py --map $(STATIC_OUT)/bumps_swapped.csv \
	  --odb $(or $(STATIC_SLICE_ODB),$(BUILD)/slice/results/6_final.odb) --signoff signoff/eland_rt$(SIGNOFF_SUFFIX).toml \
	  > $(STATIC_OUT)/bump_case.log 2>&1
	@grep "FAIL: every bump on the supply of its rule" $(STATIC_OUT)/bump_case.log
	$(PYTHON_EXE) tests/cases/bump_feed_off_pad.py signoff/eland_rt$(SIGNOFF_SUFFIX).toml $(STATIC_OUT)/eland_rt_off_pad.toml
	@! $(STATIC_ODB_PYTHON) scripts/check_bump_map.py --map $(VIEWS)/eland_rt_bumps.csv \
	  --odb $(or $(STATIC_SLICE_ODB),$(BUILD)/slice/results/6_final.odb) --signoff $(STATIC_OUT)/eland_rt_off_pad.toml \
	  > $(STATIC_OUT)/bump_off_pad_case.log 2>&1
	@grep "FAIL: VDD_XB: every feed point on its M9 straps, wholly under a pad of its net" $(STATIC_OUT)/bump_off_pad_case.log

slvt-check: static-netlists
	$(PYTHON_EXE) scripts/slvt_share.py --tile $(STATIC_TILE_NETLIST) --slice $(STATIC_SLICE_NETLIST) --lef-dir $(STATIC_LEF_DIR)

slvt-check-case: static-netlists
	sed -f tests/cases/slvt_swapped.sed $(STATIC_TILE_NETLIST) > $(STATIC_OUT)/eland_tile_slvt.v
	@! $(PYTHON_EXE) scripts/slvt_share.py --tile $(STATIC_OUT)/eland_tile_slvt.v --slice $(STATIC_SLICE_NETLIST) \
	  --lef-dir $(STATIC_LEF_DIR) > $(STATIC_OUT)/slvt_case.log 2>&1
	@grep "FAIL: SLVT share" $(STATIC_OUT)/slvt_case.log

channel-check:
	$(STATIC_ODB_PYTHON) scripts/check_channels.py --tile-start $(STATIC_TILE_START_ODB) \
	  --tile-end $(STATIC_TILE_PLACED_ODB) --slice $(or $(STATIC_SLICE_ODB),$(BUILD)/slice/results/6_final.odb)

channel-check-case:
	@mkdir -p $(STATIC_OUT)
	@! $(STATIC_ODB_PYTHON) scripts/check_channels.py --tile-start $(STATIC_TILE_START_ODB) \
	  --tile-end $(STATIC_TILE_PLACED_ODB) --slice $(or $(STATIC_SLICE_ODB),$(BUILD)/slice/results/6_final.odb) \
	  --case tests/cases/slice_channel_widened.py > $(STATIC_OUT)/channel_case.log 2>&1
	@grep "FAIL: every channel at most 10 um" $(STATIC_OUT)/channel_case.log

# one OpenSTA session for each mode and corner: $(1) mode, $(2) corner, $(3) log, $(4) damage
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CONSTRAINTS=$(CONSTRAINTS) FLAT_PERIOD=$(CLOCK_PERIOD_PS) FLAT_TILE_NETLIST=$(STATIC_TILE_NETLIST) FLAT_SLICE_NETLIST=$(STATIC_SLICE_NETLIST) \
	  FLAT_TILE_SPEF=$(STATIC_TILE_SPEF_$(2)) FLAT_SLICE_SPEF=$(STATIC_SLICE_SPEF_$(2)) FLAT_LIB_DIR=$(STATIC_LIB_DIR) \
	  FLAT_CLOCK_TREE=$(STATIC_CLOCK_TREE) FLAT_CASE=$(4) \
	  sta -no_init -exit -threads $(STATIC_THREADS) scripts/flat_timing.tcl > $(3) 2>&1
endef

# the tile view step of scripts/flat_timing.tcl: $(1) corner, $(2) view, $(3) log
define tile_view_session
FLAT_MODE=tile_view FLAT_CORNER=$(1) FLAT_PERIOD=$(CLOCK_PERIOD_PS) FLAT_TILE_NETLIST=$(STATIC_TILE_NETLIST) FLAT_TILE_SPEF=$(STATIC_TILE_SPEF_$(1)) \
	  FLAT_TILE_VIEW=$(2) FLAT_VIEW_CLOCK_SLEW=$(TILE_VIEW_CLOCK_SLEW_$(1)) FLAT_VIEW_INPUT_SLEW=$(TILE_VIEW_INPUT_SLEW_$(1)) \
	  FLAT_LIB_DIR=$(STATIC_LIB_DIR) sta -no_init -exit -threads $(STATIC_THREADS) scripts/flat_timing.tcl > $(3) 2>&1
endef

tile-view-check:
	$(call static_netlist,$(STATIC_TILE_NETLIST),$(STATIC_TILE_ODB),eland_tile)
	@mkdir -p $(STATIC_OUT)/flat_timing
	@rm -f $(STATIC_OUT)/flat_timing/view_failed
	@$(foreach corner,$(STATIC_VIEW_CORNERS), \
	  echo "sta scripts/flat_timing.tcl tile_view $(corner) > $(STATIC_OUT)/flat_timing/tile_view_$(corner).log"; \
	  $(call tile_view_session,$(corner),$(STATIC_TILE_VIEWS)/eland_tile_$(corner).lib,$(STATIC_OUT)/flat_timing/tile_view_$(corner).log) \
	    || touch $(STATIC_OUT)/flat_timing/view_failed; \
	  grep -E "^(pass|FAIL|not done): |^tile insertion|^flat timing tile_view" $(STATIC_OUT)/flat_timing/tile_view_$(corner).log \
	    || touch $(STATIC_OUT)/flat_timing/view_failed;)
	@test ! -e $(STATIC_OUT)/flat_timing/view_failed

# a view whose clock tree path lost its wires, as the views of run S5 did
tile-view-check-case:
	$(call static_netlist,$(STATIC_TILE_NETLIST),$(STATIC_TILE_ODB),eland_tile)
	@mkdir -p $(STATIC_OUT)/flat_timing
	$(PYTHON_EXE) tests/cases/tile_view_no_wires.py $(STATIC_TILE_VIEWS)/eland_tile_SS.lib $(STATIC_OUT)/flat_timing/eland_tile_SS_no_wires.lib
	@! $(call tile_view_session,SS,$(STATIC_OUT)/flat_timing/eland_tile_SS_no_wires.lib,$(STATIC_OUT)/flat_timing/tile_view_case.log)
	@grep "FAIL: view SS max clock tree path [0-9]" $(STATIC_OUT)/flat_timing/tile_view_case.log

flat-timing: static-netlists tile-view-check
	@mkdir -p $(STATIC_OUT)/flat_timing
	@rm -f $(STATIC_OUT)/flat_timing/failed
	@$(foreach mode,$(STATIC_MODES),$(foreach corner,$(STATIC_CORNERS), \
	  echo "sta scripts/flat_timing.tcl $(mode) $(corner) > $(STATIC_OUT)/flat_timing/$(mode)_$(corner).log"; \
	  $(call flat_session,$(mode),$(corner),$(STATIC_OUT)/flat_timing/$(mode)_$(corner).log,) \
	    || touch $(STATIC_OUT)/flat_timing/failed; \
	  grep -E "^(pass|FAIL|not done): |^tile hold|^flops|^clock arrival|^insertion|^skew|^trunk|^end-region|^port slack|^flat timing $(mode)" \
	    $(STATIC_OUT)/flat_timing/$(mode)_$(corner).log || touch $(STATIC_OUT)/flat_timing/failed;))
	@test ! -e $(STATIC_OUT)/flat_timing/failed

flat-timing-case: static-netlists tile-view-check-case
	@mkdir -p $(STATIC_OUT)/flat_timing
	@! $(call flat_session,func,SS,$(STATIC_OUT)/flat_timing/case.log,tests/cases/flat_timing_slow_boundary.tcl)
	@grep "FAIL: setup WNS" $(STATIC_OUT)/flat_timing/case.log
	@grep -c "damaged_delay_.*/Y" $(STATIC_OUT)/flat_timing/case.log | sed 's/^/damaged buffers on the reported path: /'

# the west inputs without a timed path must fail the port item
flat-timing-ports-case: static-netlists
	@mkdir -p $(STATIC_OUT)/flat_timing
	@! $(call flat_session,func,SS,$(STATIC_OUT)/flat_timing/ports_case.log,tests/cases/flat_timing_untimed_ports.tcl)
	@grep "FAIL: west block column in: timed paths" $(STATIC_OUT)/flat_timing/ports_case.log

# one tile's clock pin behind six buffers must fail the trunk item
flat-timing-trunk-case: static-netlists
	@mkdir -p $(STATIC_OUT)/flat_timing
	@! $(call flat_session,func,SS,$(STATIC_OUT)/flat_timing/trunk_case.log,tests/cases/flat_timing_late_tile_clock.tcl)
	@grep "FAIL: trunk mismatch" $(STATIC_OUT)/flat_timing/trunk_case.log

static-check:
	@mkdir -p $(STATIC_OUT)
	@rm -f $(STATIC_OUT)/failed
	@for target in bump-check slvt-check channel-check flat-timing; do \
	  echo "static check $$target: started"; \
	  if $(MAKE) --no-print-directory $$target; then echo "static check $$target: passed"; \
	  else echo "static check $$target: failed"; touch $(STATIC_OUT)/failed; fi; \
	done
	@test ! -e $(STATIC_OUT)/failed

static-check-case:
	@for target in bump-check-case slvt-check-case channel-check-case flat-timing-case flat-timing-trunk-case flat-timing-ports-case; do \
	  $(MAKE) --no-print-directory $$target || exit 1; \
	  echo "static case $$target: the check failed as it must"; \
	done

# Worst path of each class at both levels on the final databases and the
# flow's extraction: setup at SS in func and func_xboff, hold at FF in func.
# A report for the release record, not a check.
CLASS_OUT := $(STATIC_OUT)/path_classes
CLASS_RUNS := func:SS func_xboff:SS func:FF

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASS_OUT)
	@for run in $(CLASS_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	  echo "openroad scripts/path_classes.tcl tile $$mode $$corner > $(CLASS_OUT)/tile_$${mode}_$$corner.log"; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLASS_LEVEL=tile CLASS_ODB=$(STATIC_TILE_ODB) \
	    CLASS_SPEF=$(STATIC_TILE_SPEF) CLASS_SDC=$(CONSTRAINTS)/eland_tile_$$mode.sdc CLASS_CORNER=$$corner \
	    CLASS_VT="$(TILE_VIEW_VT)" CLASS_OUT=$(CLASS_OUT)/tile_$${mode}_$$corner.rpt \
	    $(STATIC_OPENROAD) scripts/path_classes.tcl > $(CLASS_OUT)/tile_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(CLASS_OUT)/tile_$${mode}_$$corner.log; exit 1; }; \
	  echo "openroad scripts/path_classes.tcl slice $$mode $$corner > $(CLASS_OUT)/slice_$${mode}_$$corner.log"; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLASS_LEVEL=slice CLASS_ODB=$(STATIC_SLICE_ODB) \
	    CLASS_SPEF=$(STATIC_SLICE_SPEF) CLASS_SDC=$(CONSTRAINTS)/eland_rt_$$mode.sdc CLASS_CORNER=$$corner \
	    CLASS_VT="$(TILE_VIEW_VT)" CLASS_TILE_LIB=$(SLICE_VIEWS)/eland_tile_$$corner.lib \
	    CLASS_OUT=$(CLASS_OUT)/slice_$${mode}_$$corner.rpt \
	    $(STATIC_OPENROAD) scripts/path_classes.tcl > $(CLASS_OUT)/slice_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(CLASS_OUT)/slice_$${mode}_$$corner.log; exit 1; }; \
	done
