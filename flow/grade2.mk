# grade 2: 1.20 GHz at SS
BUILD := build/grade2
CONSTRAINTS := constraints/grade2
VIEWS := views/grade2
SIGNOFF_SUFFIX := _g2
CLOCK_PERIOD_PS := 833

# Repair may take SLVT for logic as well. The SLVT share check bounds it.
TILE_LAYOUT_VT_DONT_USE :=
SLICE_LAYOUT_VT_DONT_USE :=

# stage settings that differ from the flow's defaults, and the grade's mark
# in every stage's stamp
# flat timing read hold into tile 0 at FF up to 6.9 ps worse than the tile
# views (run S14)
GRADE_SLICE_SETTINGS := SLICE_ECO_TILE_HOLD_ALLOWANCE_PS=7.0
GRADE_STAMP = ; grade 2 at $(CLOCK_PERIOD_PS) ps, SLVT barred from [$(TILE_LAYOUT_VT_DONT_USE)$(SLICE_LAYOUT_VT_DONT_USE)]

# threshold steps of the tile's ECO on setup paths, from and to
TILE_ECO_VT_STEPS := R L L SL
TILE_ECO_FLOP_VT_STEPS := R L

# setup slack in ps that the tile ECO asks of its own timing
TILE_ECO_SETUP_TARGET := 10.0

# share of each pin's slew limit above which the tile ECO mends a net
TILE_ECO_SLEW_MARGIN := 0.90

# pitch of the tile's M5 strap pairs in um: half of grade 1's, for the
# tile's share of the IR drop at 1.20 GHz
TILE_M5_PITCH := 2.7

# the tile's build folder for its sign-off configuration
TILE_SIGNOFF_VARS = -D tile=$(TILE_BUILD)

# The routed database that the final stage fills: the ECO's after a
# threshold trim on its own extracted wires (swaps only). Run T12 missed
# sign-off by 0.5 ps on a port path after the ECO's routing.
TILE_ROUTED ?= 5_trim
