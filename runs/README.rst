Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS
(hold at the fast corner where the stage has a clock tree), with scan flops,
5% derates and 28 ps setup uncertainty. Records: one .rst for each run named
in the last column.

======== ======= ===== ============= ====== ====== ====== ======== ===== ======== ===========================
run      commit  level stage         WNS ps TNS ps hold   GR ovfl. DRC   area um2 record
======== ======= ===== ============= ====== ====== ====== ======== ===== ======== ===========================
T1       (a)     tile  placement     -41.5  -325.3 -5.5   n/a      n/a   n/a      tile_place_01.rst
T2       ac3a4bd tile  placement     +7.4   0.0    +19.5  n/a      n/a   3,152    tile_place_01.rst
S1       6ae0399 slice placement     -1.2   -2.7   +6.6   n/a      n/a   1,790    slice_place_01.rst
T3       (b)     tile  clock tree    -5.2   -7.1   +11.4  n/a      n/a   3,391    tile_cts_structure.rst
T4       (b)     tile  route, final  -24.4  -128.9 -5.3   0        0     3,391    tile_route_01.rst
T5       (b)     tile  route, ECO    -0.7   -0.7   -4.1   0        0     3,391    tile_route_02.rst
S2       (c)     slice placement     +95.7  0.0    +16.6  n/a      n/a   1,972    slice_cts_01.rst
S3       (c)     slice global route  +20.8  0.0    +8.1   0        n/a   2,151    slice_route_01.rst
S4       79d4947 slice route, final  -46.5  -383.9 -12.2  0        0     2,339    slice_route_02.rst
T6       cf47f2b tile  route, ECO    +4.6   0.0    +8.2   0        0     3,392    tile_route_03.rst
S5       93cbd4e slice route, final  +18.7  0.0    -9.8   0        0     2,398    slice_route_03.rst
T7       1e41f1b tile  route, ECO    +3.8   0.0    +8.2   0        0     3,392    tile_route_03.rst
T8       d71b23f tile  route, ECO    +0.6   0.0    +7.7   0        0     3,380    tile_route_04.rst
S5-IR    (d)     slice grid, IR      n/a    n/a    n/a    n/a      n/a   n/a      slice_ir_01.rst
S5-TR    (d)     slice trunk, GR     +80.0  0.0    +3.5   0        n/a   n/a      slice_trunk_01.rst
S6       9472b65 slice route, ECO    +12.8  0.0    +7.1   0        0     2,295    slice_route_04.rst
S6-IR    (e)     slice grid, IR      n/a    n/a    n/a    n/a      n/a   n/a      slice_ir_02.rst
S7       9de30c5 slice route, ECO    +13.7  0.0    +5.7   0        0     2,288    slice_ir_02.rst
T9       33787ed tile  route, ECO    +6.1   0.0    +8.7   0        0     3,421    tile_route_05.rst
S8       2d99a7f slice route, ECO    +12.2  0.0    +6.7   0        0     2,397    slice_route_05.rst
E1       (f)     tile  metal ECO     see    record n/a    n/a      n/a   n/a      eco_drill_01.rst
E2       (f)     slice metal ECO     see    record n/a    n/a      n/a   n/a      eco_drill_01.rst
E3       (g)     tile  metal ECO     +6.4   0.0    +8.6   n/a      0     3,421    eco_drill_02.rst
E4       (g)     slice metal ECO     +12.4  0.0    +6.7   n/a      0     2,397    eco_drill_02.rst
T10      6f36279 tile  placement     +8.5   0.0    +13.2  n/a      n/a   n/a      grade2_place_01.rst
S9       6f36279 slice placement     -6.8   -6.8   +16.0  n/a      n/a   2,007    grade2_place_01.rst
T10      4a909d4 tile  route, ECO    -1.0   -1.0   +6.5   0        0     3,457    grade2_tile_route_01.rst
T11      7516e78 tile  route, ECO    +0.1   0.0    +8.1   0        0     3,464    grade2_tile_route_01.rst
T12      a4945c5 tile  route, ECO    -0.5   -0.5   +8.6   0        0     3,464    grade2_tile_route_01.rst
S9       6f36279 slice route, ECO    +14.8  0.0    +2.0   0        0     2,394    grade2_slice_route_01.rst
T13      171c5b7 tile  trim          +7.2   0.0    +8.6   0        0     3,464    grade2_tile_route_01.rst
S10      bb68902 slice route, ECO    +7.8   0.0    +5.1   0        0     2,326    grade2_slice_route_01.rst
S11      e135a5a slice route, ECO    +4.3   0.0    +4.1   0        0     2,408    apb_reset_01.rst
S12      e135a5a slice route, ECO    +10.9  0.0    +1.5   0        0     2,300    apb_reset_01.rst
S13      ee4263b slice route, ECO    +14.7  0.0    +4.0   0        0     2,396    apb_reset_02.rst
S14      ee4263b slice route, ECO    +6.0   0.0    +1.5   0        0     2,278    apb_reset_02.rst
S15      0ca28b8 slice route, ECO    +12.3  0.0    +3.7   0        0     2,384    apb_reset_03.rst
S16      0ca28b8 slice route, ECO    +6.0   0.0    +2.4   0        0     2,299    apb_reset_03.rst
======== ======= ===== ============= ====== ====== ====== ======== ===== ======== ===========================

The SEGMENTS choice is recorded in segments.rst. Area is the placed standard
cell area of the level's own cells (tile: report_design_area, taps included).
(a) T1 ran on the first RTL, before the tile_id register that landed with
7c5f04a; that RTL was not committed.
(b) T3 to T5 ran on the back-end scripts (scan stitching, clock tree,
routing, ECO, fill and GDS) of the working tree on top of febdae5, before
they were committed. From T3 on, area is the cell area without taps and
fill, and T4 and T5 are timed on extracted wires; T4's and T5's figures are
sign-off's (hold at FF).
(c) S2 and S3 ran on the slice back-end scripts committed with the bump map
of the 711.450 um outline, on tile views written from the routed tile (T5).
S3's hold is at FF; its clock insertion reaches 609.5 ps at SS against 595,
with a skew of 92.7 ps over every clk register (slice_cts_01.rst).
S4 ran on the scripts of 79d4947 with the final stage's filler list of
d8a389e; its figures are the final stage's own extraction (OpenRCX, slow and
fast corners in one session). T6's are sign-off's, on the tile rebuilt from
synthesis with the rtl fix (a7f4ebf) and the new ECO (cf47f2b); its area is
sign-off's cell area.
S5's figures are sign-off's, on the tile views of run T6; flat timing of
both netlists gave setup -89.7 ps and hold -14.0 ps (slice_route_03.rst).
T7 reran the ECO with its slew step and the final stage on T6's routed tile,
and its whole sign-off passed. S5 was built on the tile of run T6.
T8 rebuilt the tile from the floorplan with the outline of a sizing pass and
an SLVT tree, and its whole sign-off passed (figures are sign-off's).
S6 is the slice on T8's views with the new trunk, grid, chain 5 and ECO;
its figures are the ECO's own sessions, whose extraction gave S5's sign-off
figures exactly (slice_eco_01.rst), and its area is the own cells'.
(d) S5-IR rebuilt the upper grid of S5's database in a scratch session and
judged it by sign-off's ir alone (VDD 1.78%, VDD_XB 1.76%, VSS 1.76%).
S5-TR routed the new trunk alone on S5's placement and took the slice to
global route; both ran on the working tree ahead of the commits that landed
their scripts (659fd5a and c3eaa8e).
(e) S6-IR rebuilt the supply nets of S6's final database in a scratch
session with variants of the grid script and judged each by OpenROAD's
analyze_power_grid with sign-off's resistances, power and feed points; its
first trial gave S6's sign-off figures exactly. S7 rebuilt the slice from
the floorplan on the grid that the trials chose (9de30c5), with the
floorplan, tile views and scripts of S6 otherwise unchanged; its figures are
the ECO's own sessions, and sign-off's IR reads VDD 1.67%, VSS 1.66% and
VDD_XB 1.65%.
Release 1.0 (bed6767) took runs T8 and S7 through ``make signoff`` from a
clean clone and ``signoff run --release`` at both levels, all passing
(release_1.0.rst).
T9 rebuilt the tile from its sizing pass with 21 spare islands, and its
figures are sign-off's. S8 rebuilt the slice from the
floorplan on T9's views with 24 spare islands and the trunk balance of the
ECO's first round; its figures are the ECO's own sessions, and its area is
the own cells' (spares included).
(f) E1 and E2 are the metal-only drills on copies of T9's and S8's final
databases (tile: a reset value in the fence; slice: a term added to the end
tile's valid in both end regions), run on the ECO stages of the release
commit.
Release 1.1 took runs T9 and S8 through ``make signoff`` from a clean clone
and ``signoff run --release`` at both levels (release_1.1.rst).
Release 1.2 took T9 and S8 (grade 1) and T13 and S10 (grade 2) through
``make signoff`` from clean clones and ``signoff run --release`` for the four
configurations (release_1.2.rst).
(g) E3 and E4 repeat the drills of E1 and E2 with the touched nets routed
in a scratch database that holds every other wire, on the ECO stages of the
commit that records them; WNS and hold are the stage's own timing (setup at
SS, hold at FF), and area is the level's own cells.
(h) T10 to T13, S9 and S10 are grade 2 (833 ps, ``make GRADE=2``). Their
figures are sign-off's, WNS the worse of ``func`` and ``func_xboff``; the
placement rows are the stage's own estimate with ideal clocks, and the tile's
placement area is not recorded. S9 is the slice on T10's views, S10 on
T13's. T11 rebuilt the tile from the floorplan; T12 repeated T11's ECO and
final stages; T13 is T12 with the threshold trim stage after the ECO.
(i) S11 (grade 1, on T9) and S12 (grade 2, on T13) rebuilt the slice from
synthesis on the APB crossing of e135a5a with the scripts of S8 and S10; both
tiles were rebuilt from synthesis on a new machine with byte-identical final
netlists. Their figures are sign-off's, and area is sign-off's cell area of
the own cells. Both pass sign-off; the power-down simulation of the slice
fails at both grades and S11's flat timing misses the end-region offset at
FF (apb_reset_01.rst).
(j) S13 (grade 1, on T9) and S14 (grade 2, on T13) rebuilt the slice from
synthesis on the APB slave of ee4263b, with the end-region trim set at SS
and FF. Their figures are sign-off's, and area is sign-off's cell area of
the own cells. Both pass sign-off, and S13 every own check; S14's flat
timing misses hold at FF by 3.1 ps in tile 0 (apb_reset_02.rst).
(k) S15 (grade 1, on T9) and S16 (grade 2, on T13) repeat the slice ECO of
S13 and S14 on their routed databases with the hold rules of 0ca28b8: an
allowance on paths into the tiles at grade 2, and rounds until no hold path
is 3 ps short of its target. Their figures are sign-off's, and area is
sign-off's cell area of the own cells. Both pass sign-off and every own
check, flat timing included (apb_reset_03.rst).
