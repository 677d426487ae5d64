# simulation checks of the project's own: four-state reset, scan shift and
# power-down, each with the bad input that it must reject
CHECKS_SIM := $(BUILD)/checks_sim
CHECKS_SIM_THREADS := 2
CHECKS_PYTHON ?= python3

# Netlists default to the latest database of each level's flow, written out
# by OpenROAD under $(CHECKS_SIM). The four-state check reads the synthesised
# netlists unless given others (a netlist or a database).
CHECKS_TILE_NETLIST ?=
CHECKS_SLICE_NETLIST ?=
CHECKS_TILE_SYNTH ?= $(BUILD)/tile/results/1_synth.v
CHECKS_SLICE_SYNTH ?= $(BUILD)/slice/results/1_synth.v

checks_tile_netlist = $(if $(CHECKS_TILE_NETLIST),--tile-netlist $(CHECKS_TILE_NETLIST))
checks_slice_netlist = $(if $(CHECKS_SLICE_NETLIST),--slice-netlist $(CHECKS_SLICE_NETLIST))

.PHONY: checks-sim checks-sim-cases
.PHONY: checks-four-state checks-four-state-netlist checks-four-state-case
.PHONY: checks-scan-tile checks-scan-tile-case checks-scan-slice checks-scan-slice-flush
.PHONY: checks-power-down checks-power-down-case checks-power-down-slice checks-power-down-slice-case

# every check, then every bad input, each run to its end before make fails
checks-sim:
	@mkdir -p $(CHECKS_SIM)
	@rm -f $(CHECKS_SIM)/failed
	@for target in checks-four-state checks-four-state-netlist checks-scan-tile checks-scan-slice \
	    checks-scan-slice-flush checks-power-down checks-power-down-slice; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { echo "check $$target: failed"; touch $(CHECKS_SIM)/failed; }; \
	done
	@test ! -e $(CHECKS_SIM)/failed

checks-sim-cases:
	@mkdir -p $(CHECKS_SIM)
	@rm -f $(CHECKS_SIM)/failed_cases
	@for target in checks-four-state-case checks-scan-tile-case checks-power-down-case \
	    checks-power-down-slice-case; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { echo "case $$target: failed"; touch $(CHECKS_SIM)/failed_cases; }; \
	done
	@test ! -e $(CHECKS_SIM)/failed_cases

# four-state reset simulation of the slice
checks-four-state:
	$(CHECKS_PYTHON) scripts/four_state_sim.py --build $(BUILD) --level rtl --work $(CHECKS_SIM)/four_state

checks-four-state-netlist:
	$(CHECKS_PYTHON) scripts/four_state_sim.py --build $(BUILD) --level netlist --work $(CHECKS_SIM)/four_state \
	  --threads $(CHECKS_SIM_THREADS) --slice-netlist $(CHECKS_SLICE_SYNTH) --tile-netlist $(CHECKS_TILE_SYNTH)

# a reset removed from a copy of the RTL
checks-four-state-case:
	$(CHECKS_PYTHON) scripts/four_state_sim.py --build $(BUILD) --level rtl --work $(CHECKS_SIM)/four_state \
	  --case tests/cases/four_state_lost_reset.patch

# scan shift through every chain of the tile
checks-scan-tile:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --build $(BUILD) --level tile --work $(CHECKS_SIM)/scan_shift \
	  --threads $(CHECKS_SIM_THREADS) $(checks_tile_netlist)

# one chain link cut in a copy of the tile netlist
checks-scan-tile-case:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --build $(BUILD) --level tile --work $(CHECKS_SIM)/scan_shift \
	  --threads $(CHECKS_SIM_THREADS) $(checks_tile_netlist) --case tests/cases/scan_shift_cut_link.txt

# slice chains traced through all eight tiles, and pwr_req held high in test
# mode. The full flush of the slice chains takes about 30 minutes in Icarus.
checks-scan-slice:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --build $(BUILD) --level slice --work $(CHECKS_SIM)/scan_shift \
	  --threads $(CHECKS_SIM_THREADS) $(checks_tile_netlist) $(checks_slice_netlist)

checks-scan-slice-flush:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --build $(BUILD) --level slice --flush --work $(CHECKS_SIM)/scan_shift_flush \
	  --threads $(CHECKS_SIM_THREADS) $(checks_tile_netlist) $(checks_slice_netlist)

# Power-down of the tile's VDD_XB domain, on the netlist written from the
# tile's final database with its supply pins, and the same traced cycle by
# cycle through the reference model
checks-power-down:
	$(CHECKS_PYTHON) scripts/power_down_sim.py --build $(BUILD) --work $(CHECKS_SIM)/power_down \
	  --threads $(CHECKS_SIM_THREADS) $(checks_tile_netlist)

# one clamp bypassed in a copy of the tile netlist; the target passes only
# when the bench fails on an unknown
checks-power-down-case:
	$(CHECKS_PYTHON) scripts/power_down_sim.py --build $(BUILD) --work $(CHECKS_SIM)/power_down \
	  --threads $(CHECKS_SIM_THREADS) $(checks_tile_netlist) --case tests/cases/power_down_clamp_removed.txt

# Power-down of VDD_XB in all eight tiles of the slice's final netlist,
# sequenced through the slice's ports, with a core reset in every step of
# the sequencer. About 40 minutes in Icarus.
checks-power-down-slice:
	$(CHECKS_PYTHON) scripts/power_down_sim.py --build $(BUILD) --level slice --work $(CHECKS_SIM)/power_down \
	  --threads $(CHECKS_SIM_THREADS) $(checks_tile_netlist) $(checks_slice_netlist)

# one clamp of one tile bypassed in a copy of the slice netlist
checks-power-down-slice-case:
	$(CHECKS_PYTHON) scripts/power_down_sim.py --build $(BUILD) --level slice --work $(CHECKS_SIM)/power_down \
	  --threads $(CHECKS_SIM_THREADS) $(checks_tile_netlist) $(checks_slice_netlist) \
	  --case tests/cases/power_down_slice_clamp_removed.txt
