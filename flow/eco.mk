# Metal-only changes on a copy of a released level. A change is two files:
# NAME.patch (the RTL change, for patch -p1 from the repository's root) and
# NAME.tcl (the netlist change, as eco_gate calls). ECO_CASE gives their
# stem: make eco eco-signoff ECO_CASE=tests/cases/eco_tile_drill
ECO_CASE ?= tests/cases/eco_tile_drill
ECO_NAME = $(notdir $(ECO_CASE))
ECO_DIR = build/eco/$(ECO_NAME)
ECO_THREADS ?= 8
ECO_CHECKS := frozen,goals,bench,placement,equiv,rtl,routing,lvs,drc,parasitics,corners,slack,electrical
ECO_OPENROAD := /usr/bin/time -f 'elapsed %e s, peak memory %M kB' openroad -no_init -exit -threads $(ECO_THREADS)

# an openroad stage of a change: script, log name, environment
define eco_stage
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "openroad $(1) > $(ECO_DIR)/logs/$(2).log"
	@$(3) $(ECO_OPENROAD) $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/$(2).log; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/$(2).log
endef

# the GDS of a change, streamed from its DEF: $(1) design, $(2) LEFs, $(3) cell GDS
define eco_gds
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(ECO_DIR)/results/klayout.lyt \
	  --reference-dir $(ECO_DIR)/results --lef-files $(2)
	@echo "klayout def2stream > $(ECO_DIR)/logs/6_eco_gds.log"
	@klayout -zz -rd design_name=$(1) -rd in_def=$(ECO_DIR)/results/6_eco.def \
	  -rd in_files="$(3)" -rd seal_file= -rd out_file=$(ECO_DIR)/results/6_eco.gds \
	  -rd tech_file=$(ECO_DIR)/results/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_DIR)/logs/6_eco_gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/6_eco_gds.log; exit 1; }
	@! grep -q ERROR $(ECO_DIR)/logs/6_eco_gds.log || { grep ERROR $(ECO_DIR)/logs/6_eco_gds.log | head; exit 1; }
endef

# The level of a change follows its name: eco_tile_* or eco_slice_*.
ECO_LEVEL = $(word 2,$(subst _, ,$(ECO_NAME)))
ECO_RELEASED = $(if $(filter tile,$(ECO_LEVEL)),$(TILE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.odb)
ECO_DESIGN = $(if $(filter tile,$(ECO_LEVEL)),designs/eland_tile.json,design.json)
ECO_RTL = $(if $(filter tile,$(ECO_LEVEL)),$(TILE_RTL),$(SLICE_RTL))
ECO_STAMPS = $(ECO_DIR)/stamps

# copy of the released database, patched RTL and the variant's design file
$(ECO_STAMPS)/inputs: FORCE
	@test -e $(ECO_CASE).patch -a -e $(ECO_CASE).tcl || { echo "no $(ECO_CASE).patch or $(ECO_CASE).tcl"; exit 1; }
	@test -e $(ECO_RELEASED) || { echo "no released database $(ECO_RELEASED)"; exit 1; }
	$(call stamp,$@,$(ECO_RELEASED) $(ECO_CASE).patch $(ECO_DESIGN) $(ECO_RTL),$(ECO_LEVEL))

$(ECO_DIR)/results/0_base.odb: $(ECO_STAMPS)/inputs
	rm -rf $(ECO_DIR)/results $(ECO_DIR)/rtl $(ECO_DIR)/reports
	mkdir -p $(ECO_DIR)/results $(ECO_DIR)/reports $(ECO_DIR)/logs $(ECO_DIR)/rtl
	cp $(ECO_RTL) $(ECO_DIR)/rtl/
	patch -p1 -d $(ECO_DIR) < $(ECO_CASE).patch
	sed 's|"rtl/|"$(ECO_DIR)/rtl/|' $(ECO_DESIGN) > $(ECO_DIR)/design.json
	cp $(ECO_RELEASED) $@

# the patched RTL synthesised with the level's settings
$(ECO_STAMPS)/synth: $(ECO_DIR)/results/0_base.odb FORCE
	$(call stamp,$@,$(addprefix $(ECO_DIR)/,$(ECO_RTL)) flow/tile/config.mk flow/tile/synth.tcl flow/slice/config.mk,$(ECO_LEVEL))

$(ECO_DIR)/synth/1_synth.v: $(ECO_STAMPS)/synth
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	@echo "ORFS synth > $(ECO_DIR)/logs/1_synth_make.log"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ECO_DIR)/synth \
	  RESULTS_DIR=$(abspath $(ECO_DIR)/synth) REPORTS_DIR=$(abspath $(ECO_DIR)/synth) \
	  LOG_DIR=$(abspath $(ECO_DIR)/logs) OBJECTS_DIR=$(abspath $(ECO_DIR)/synth/objects) \
	  VERILOG_FILES="$(abspath $(addprefix $(ECO_DIR)/,$(ECO_RTL)))" NUM_CORES=$(ECO_THREADS) \
	  $(if $(filter tile,$(ECO_LEVEL)),DESIGN_CONFIG=flow/tile/config.mk TILE_SDC=$(abspath $(TILE_SDC)) \
	    ASAP7_USE_VT="$(TILE_VT)" DONT_USE_CELLS="$(TILE_DONT_USE)", \
	    DESIGN_CONFIG=flow/slice/config.mk SLICE_SDC=$(abspath $(SLICE_SDC)) \
	    ASAP7_USE_VT="$(SLICE_VT)" DONT_USE_CELLS="$(SLICE_DONT_USE)") \
	  do-yosys-canonicalize do-yosys > $(ECO_DIR)/logs/1_synth_make.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/1_synth_make.log; exit 1; }
	cp $(ECO_DIR)/synth/1_2_yosys.v $@

# gates mapped to spares, touched nets routed again, parasitics extracted
ECO_TILE_ENV = $(TILE_ENV) $(TILE_BACKEND_ENV) TILE_RESULTS=$(ECO_DIR)/results TILE_REPORTS=$(ECO_DIR)/reports
ECO_SLICE_ENV = $(SLICE_ENV) $(SLICE_ECO_ENV) SLICE_RESULTS=$(ECO_DIR)/results SLICE_REPORTS=$(ECO_DIR)/reports

$(ECO_STAMPS)/route: $(ECO_DIR)/results/0_base.odb FORCE
	$(call stamp,$@,$< $(ECO_CASE).tcl flow/scripts/eco_spares.tcl flow/scripts/eco_held_route.py flow/scripts/eco_route_settings.tcl \
	  flow/scripts/tile_eco_metal.tcl flow/scripts/tile_eco_metal_finish.tcl flow/scripts/slice_eco_metal.tcl \
	  flow/scripts/slice_eco_metal_finish.tcl $(TILE_BACKEND_TCL) $(SLICE_BACKEND_TCL),$(ECO_LEVEL))

# edit: the patch's gates on spares, the touched nets without wires
$(ECO_DIR)/results/5_eco_edit.odb: $(ECO_STAMPS)/route
	$(if $(filter tile,$(ECO_LEVEL)),\
	  $(call eco_stage,flow/scripts/tile_eco_metal.tcl,5_eco_edit,$(ECO_TILE_ENV) ECO_PATCH=$(ECO_CASE).tcl),\
	  $(call eco_stage,flow/scripts/slice_eco_metal.tcl,5_eco_edit,$(ECO_SLICE_ENV) ECO_PATCH=$(ECO_CASE).tcl))

# the touched nets routed in a scratch database with every other wire held,
# then copied into the edited database
ECO_LEFS = $(if $(filter tile,$(ECO_LEVEL)),$(TILE_LEFS),$(SLICE_KIT_LEFS) $(SLICE_TILE_LEF))
ECO_LAYERS = $(if $(filter tile,$(ECO_LEVEL)),\
  ECO_SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(TILE_CLOCK_LAYERS),\
  ECO_SIGNAL_LAYERS=$(SLICE_SIGNAL_LAYERS) ECO_CLOCK_LAYERS=$(SLICE_CLOCK_LAYERS))
ECO_HELD_ENV = ECO_TOUCHED=$(ECO_DIR)/results/5_eco_touched.txt ECO_REPORTS=$(ECO_DIR)/reports \
  ECO_EDIT_ODB=$(ECO_DIR)/results/5_eco_edit.odb ECO_EDIT_DEF=$(ECO_DIR)/results/5_eco_edit.def \
  ECO_SCRATCH_ODB=$(ECO_DIR)/results/5_eco_scratch.odb ECO_ROUTED_ODB=$(ECO_DIR)/results/5_eco_routed.odb

# The router does not see every rule between a new wire and a held one, so
# its own check then runs on the change's box in the spliced database. A
# marker that the base lacks and that touches a changed net becomes a
# blockage in the scratch, and the nets are routed again, three rounds at
# most.
ECO_DRC_ENV = $(ECO_HELD_ENV) ECO_STEP=drc ECO_BOX=$(ECO_DIR)/results/5_eco_box.txt \
  ECO_BLOCKAGES=$(ECO_DIR)/results/5_eco_blockages.txt

$(ECO_DIR)/results/5_eco_routed.odb: $(ECO_DIR)/results/5_eco_edit.odb
	rm -f $(ECO_DIR)/results/5_eco_blockages.txt $@
	$(call eco_stage,-python flow/scripts/eco_held_route.py,5_eco_drc_base,$(ECO_DRC_ENV) \
	  ECO_DRC_ODB=$(ECO_DIR)/results/0_base.odb ECO_MARKERS=$(ECO_DIR)/reports/eco_drc_base.rpt)
	@for round in 1 2 3; do \
	  echo "routing round $$round > $(ECO_DIR)/logs/5_eco_scratch_$$round.log"; \
	  $(ECO_HELD_ENV) $(ECO_LAYERS) ECO_STEP=scratch ECO_LEFS="$(ECO_LEFS)" ECO_ROUTE_TCL=flow/scripts/eco_route_settings.tcl \
	    ECO_BLOCKAGES=$(ECO_DIR)/results/5_eco_blockages.txt \
	    $(ECO_OPENROAD) -python flow/scripts/eco_held_route.py > $(ECO_DIR)/logs/5_eco_scratch_$$round.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/5_eco_scratch_$$round.log; exit 1; }; \
	  $(ECO_HELD_ENV) ECO_STEP=splice $(ECO_OPENROAD) -python flow/scripts/eco_held_route.py \
	    > $(ECO_DIR)/logs/5_eco_splice_$$round.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/5_eco_splice_$$round.log; exit 1; }; \
	  grep "^pass:" $(ECO_DIR)/logs/5_eco_splice_$$round.log; \
	  status=0; \
	  $(ECO_DRC_ENV) ECO_DRC_ODB=$(ECO_DIR)/results/5_eco_routed.odb ECO_MARKERS=$(ECO_DIR)/reports/eco_drc_$$round.rpt \
	    ECO_BASE_MARKERS=$(ECO_DIR)/reports/eco_drc_base.rpt \
	    $(ECO_OPENROAD) -python flow/scripts/eco_held_route.py > $(ECO_DIR)/logs/5_eco_drc_$$round.log 2>&1 || status=$$?; \
	  grep -E "^(new marker|pass|markers)" $(ECO_DIR)/logs/5_eco_drc_$$round.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -n 20 $(ECO_DIR)/logs/5_eco_drc_$$round.log; exit 1; fi; \
	done; rm -f $@; echo "new markers remain after three routing rounds"; exit 1

$(ECO_DIR)/results/6_eco.odb: $(ECO_DIR)/results/5_eco_routed.odb
	$(if $(filter tile,$(ECO_LEVEL)),\
	  $(call eco_stage,flow/scripts/tile_eco_metal_finish.tcl,6_eco,$(ECO_TILE_ENV)),\
	  $(call eco_stage,flow/scripts/slice_eco_metal_finish.tcl,6_eco,$(ECO_SLICE_ENV)))

# timing at SS and FF in each mode, one session a mode
$(ECO_DIR)/reports/6_eco_timing.txt: $(ECO_DIR)/results/6_eco.odb
	rm -f $@
ifeq ($(ECO_LEVEL),tile)
	$(call eco_stage,flow/scripts/tile_eco_metal_timing.tcl,6_eco_timing_func,$(ECO_TILE_ENV) ECO_MODE=func)
	$(call eco_stage,flow/scripts/tile_eco_metal_timing.tcl,6_eco_timing_func_xboff,$(ECO_TILE_ENV) ECO_MODE=func_xboff)
	$(call eco_stage,flow/scripts/tile_eco_metal_timing.tcl,6_eco_timing_shift,$(ECO_TILE_ENV) ECO_MODE=shift)
	for mode in func func_xboff shift; do echo "mode $$mode"; cat $(ECO_DIR)/reports/6_eco_timing_$$mode.txt; done > $@
else
	$(call eco_stage,flow/scripts/slice_eco_timing.tcl,6_eco_timing_func,$(ECO_SLICE_ENV) SLICE_ECO_INPUT=6_eco SLICE_ECO_MODE=func)
	$(call eco_stage,flow/scripts/slice_eco_timing.tcl,6_eco_timing_func_xboff,$(ECO_SLICE_ENV) SLICE_ECO_INPUT=6_eco SLICE_ECO_MODE=func_xboff)
	$(call eco_stage,flow/scripts/slice_eco_timing.tcl,6_eco_timing_shift,$(ECO_SLICE_ENV) SLICE_ECO_INPUT=6_eco SLICE_ECO_MODE=shift)
	for mode in func func_xboff shift; do echo "mode $$mode"; cat $(ECO_DIR)/reports/5_eco_timing_6_eco_$$mode.txt; done > $@
endif
	cat $@

$(ECO_DIR)/results/6_eco.gds: $(ECO_DIR)/results/6_eco.odb
	$(if $(filter tile,$(ECO_LEVEL)),\
	  $(call eco_gds,eland_tile,$(TILE_LEFS),$(TILE_CELL_GDS)),\
	  $(call eco_gds,eland_rt,$(SLICE_KIT_LEFS) $(SLICE_TILE_LEF),$(SLICE_KIT_GDS) $(SLICE_TILE_GDS)))

.PHONY: eco eco-signoff
eco: $(ECO_DIR)/synth/1_synth.v $(ECO_DIR)/reports/6_eco_timing.txt $(ECO_DIR)/results/6_eco.gds

# the variant sign-off: base layers, equivalence with the patched RTL, and
# the layout and timing checks that a metal change can break
eco-signoff: eco
	signoff run signoff/$(if $(filter tile,$(ECO_LEVEL)),eland_tile_eco,eland_rt_eco).toml -D eco=$(ECO_DIR) \
	  --only $(ECO_CHECKS) -j $(ECO_THREADS) --out $(ECO_DIR)/signoff

# The same sign-off on a copy of the change with one cell moved and one
# swapped must fail its base-layer check.
ECO_DAMAGED_DIR = $(ECO_DIR)_damaged
.PHONY: eco-frozen-case
eco-frozen-case:
	@test -e $(ECO_DIR)/results/6_eco.gds || { echo "no $(ECO_DIR)/results/6_eco.gds: make eco first"; exit 1; }
	rm -rf $(ECO_DAMAGED_DIR)
	mkdir -p $(ECO_DAMAGED_DIR)
	cp -r $(ECO_DIR)/results $(ECO_DIR)/synth $(ECO_DIR)/rtl $(ECO_DIR)/design.json $(ECO_DAMAGED_DIR)/
	sed -i 's|$(ECO_DIR)/rtl/|$(ECO_DAMAGED_DIR)/rtl/|' $(ECO_DAMAGED_DIR)/design.json
	ECO_DAMAGED_ODB=$(ECO_DAMAGED_DIR)/results/6_eco.odb openroad -no_init -exit -threads 1 tests/cases/eco_moved_cell.tcl \
	  > $(ECO_DAMAGED_DIR)/damage.log 2>&1 || { tail -n 20 $(ECO_DAMAGED_DIR)/damage.log; exit 1; }
	! signoff run signoff/$(if $(filter tile,$(ECO_LEVEL)),eland_tile_eco,eland_rt_eco).toml -D eco=$(ECO_DAMAGED_DIR) \
	  --only frozen -j $(ECO_THREADS) --out $(ECO_DAMAGED_DIR)/signoff > $(ECO_DAMAGED_DIR)/signoff.log 2>&1
	grep -E "^(FAIL|PASS) +frozen|$$(sed -n 's/^moved //p; s/^swapped \([^ ]*\) .*/\1/p' $(ECO_DAMAGED_DIR)/damage.log | paste -sd'|')" \
	  $(ECO_DAMAGED_DIR)/signoff.log

# The M1 footprint check of the splice step must fail on a change with an
# M1 wire added.
.PHONY: eco-footprint-case
eco-footprint-case:
	@test -e $(ECO_DIR)/results/5_eco_routed.odb || { echo "no $(ECO_DIR)/results/5_eco_routed.odb: make eco first"; exit 1; }
	$(ECO_HELD_ENV) ECO_STEP=footprint_case openroad -python -no_init -exit -threads 1 flow/scripts/eco_held_route.py
