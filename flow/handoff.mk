# hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist,
# SPEF, SDC by mode, the UPF, the bump map and the pin orders
HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_SLICE_VIEWS := $(SLICE_BUILD)/handoff_views

.PHONY: handoff slice-abstract pin-orders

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
	$(PYTHON_EXE) scripts/pin_order.py $(SLICE_TILE_LEF) eland_tile views/eland_tile_pins.csv
	$(PYTHON_EXE) scripts/pin_order.py $(HANDOFF_SLICE_VIEWS)/eland_rt.lef eland_rt views/eland_rt_pins.csv

handoff: tile-final slice-final slice-views slice-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/eland_tile $(HANDOFF)/eland_rt
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/eland_tile/eland_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/eland_tile/eland_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/eland_tile/eland_tile.spef
	cp $(SLICE_TILE_LEF) $(HANDOFF)/eland_tile/eland_tile.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/eland_tile_$(corner).lib) $(HANDOFF)/eland_tile/
	cp constraints/eland_tile_*.sdc $(HANDOFF)/eland_tile/
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/eland_rt/eland_rt.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/eland_rt/eland_rt.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/eland_rt/eland_rt.spef
	cp $(HANDOFF_SLICE_VIEWS)/eland_rt.lef $(HANDOFF)/eland_rt/eland_rt.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/eland_rt_$(corner).lib) $(HANDOFF)/eland_rt/
	cp constraints/eland_rt_*.sdc $(HANDOFF)/eland_rt/
	cp rtl/eland.upf views/eland_rt_bumps.csv views/eland_rt_power_sources.toml $(HANDOFF)/
	cp views/eland_tile_pins.csv views/eland_rt_pins.csv $(HANDOFF)/
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{print $$5, $$9}'
