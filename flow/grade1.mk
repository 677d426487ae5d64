# grade 1: 1.06 GHz at SS, the released design
BUILD := build
CONSTRAINTS := constraints
VIEWS := views
SIGNOFF_SUFFIX :=
CLOCK_PERIOD_PS := 943

# SLVT is left to the clock cells
TILE_LAYOUT_VT_DONT_USE := *_ASAP7_75t_SL
SLICE_LAYOUT_VT_DONT_USE := *_ASAP7_75t_SL

# stage settings that differ from the flow's defaults, and the grade's mark
# in every stage's stamp (none in grade 1)
GRADE_SLICE_SETTINGS :=
GRADE_STAMP :=

# threshold steps of the tile's ECO on setup paths, from and to
TILE_ECO_VT_STEPS := R L
TILE_ECO_FLOP_VT_STEPS :=

# setup slack in ps that the tile ECO asks of its own timing
TILE_ECO_SETUP_TARGET := 5.0

# share of each pin's slew limit above which the tile ECO mends a net
TILE_ECO_SLEW_MARGIN := 0.95

# pitch of the tile's M5 strap pairs in um
TILE_M5_PITCH := 5.4

# the tile's sign-off configuration names its folder itself
TILE_SIGNOFF_VARS :=

# the routed database that the final stage fills: the ECO's, as released
TILE_ROUTED ?= 5_eco
