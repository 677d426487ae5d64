# grade 2: 1.20 GHz at SS
BUILD := build/grade2
CONSTRAINTS := constraints/grade2
VIEWS := views/grade2
SIGNOFF_SUFFIX := _g2
CLOCK_PERIOD_PS := 833

# Repair may take SLVT for logic as well. The SLVT share check bounds it.
TILE_LAYOUT_VT_DONT_USE :=
SLICE_LAYOUT_VT_DONT_USE :=

# stage settings that differ from the flow's defaults
GRADE_SLICE_SETTINGS :=

# every stage of this grade depends on this file
GRADE_FILES := flow/grade2.mk

# threshold steps of the tile's ECO on setup paths, from and to
TILE_ECO_VT_STEPS := R L L SL

# pitch of the tile's M5 strap pairs in um: half of grade 1's, for the
# tile's share of the IR drop at 1.20 GHz
TILE_M5_PITCH := 2.7
