Metal-only drills E1 and E2
===========================

Two changes of the kind a metal fix carries were taken through the ECO
stages (``make eco eco-signoff ECO_CASE=...``) on copies of the released
databases of runs T9 and S8. The released layouts were not touched: each
drill works in ``build/eco/NAME`` on ``0_base.odb``, a copy of the level's
``6_final.odb``.

=============== =========================================== =====================================
drill           change (``tests/cases``)                    netlist patch
=============== =========================================== =====================================
E1, tile fence  ``eco_tile_drill``: output 0 of the         one OR2 of the XB reset and the old
                crossbar leaves reset selecting input 0     next state ahead of ``select_q[0]``
                (``select_q`` reset value 1 in bit 0)
E2, slice ends  ``eco_slice_drill``: the end tile ignores   one AND2 at each end, of the tile's
                the incoming link's valid while turn-back   valid and ``turn_back``'s QN, driving
                is enabled                                  the tile's valid pin
=============== =========================================== =====================================

E2, the slice
-------------

.. code-block:: text

   gate             kind   domain  spare
   link_valid_south and2   VDD     spare_s1_and20    17.59 um from the pins' centre
   link_valid_north and2   VDD     spare_n1_and20    17.63 um from the pins' centre
   nets routed again: 10
   detailed routing passes: 1

The two AND2s came from the south and north islands nearest the pins, ten
nets were routed again (the two new nets, the old valid nets, the
``turn_back`` nets and the islands' tie nets), and the router ended with 0
violations in one pass (13 minutes on 4 threads). The stage's own timing on
the kit's extraction, with the tile's views:

.. code-block:: text

   mode        corner   setup ps  hold ps
   func        SS          12.1     38.2
   func        FF         188.7      6.8
   func_xboff  SS          12.1     38.2
   shift       SS         583.8     38.2
   shift       FF         762.6      6.8

(run S8 before the change: setup +12.2 ps at SS, hold +6.7 ps at FF.)

Sign-off of E2 (``--only frozen,goals,equiv,rtl,routing,lvs,drc,parasitics,corners,slack,electrical``):
equiv and rtl against the patched RTL and its synthesis, routing, lvs, drc
(140 windows), parasitics, corners, slack (setup +14.5 ps, hold +4.1 ps) and
electrical pass. The four goals of the change (no cell added, removed,
moved or resized) pass, and the two locked goals have no figure in a run
that leaves out bench and placement. frozen fails one item: base layers,
pins, ports, outline and clock tree pass, and M1 shows 16 new V1 vias
(``VIA12``), whose landing pads sign-off reads as M1, among them vias of the
end regions' clock nets, which the router moved although the change did
not touch them. Lines in ``runs/excerpts/eco_drill_E2_signoff.txt``.

E1, the tile
------------

.. code-block:: text

   gate         kind   domain  spare
   select_reset or2    VDD_XB  spare_f03_or20     7.78 um from the pins' centre
   nets routed again: 5

The OR2 came from the fence island nearest the register. With only the
touched nets routed again, the router stopped twice on scan pins without an
access point (DRT-1231) on nets the change had not touched, so the tile's
stage now routes every signal wire again from the guides, as the tile's own
ECO does (run T9). That pass ended clean. Timing of the stage: ``func``
setup +4.4 ps at SS and hold +8.6 ps at FF, ``func_xboff`` +4.3 ps and +9.0
ps. Sign-off: equiv and rtl pass against the patched RTL; frozen fails on M1
with 9,510 via changes, the cost of the full reroute. The rest of its
sign-off had not ended when this record was written.

Base-layer check on a bad input
-------------------------------

``make eco-frozen-case ECO_CASE=tests/cases/eco_slice_drill`` moves one
spare inverter by a site and swaps one spare buffer to LVT in a copy of E2,
and the sign-off's frozen check fails on both:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 53 s
   fail base_layers: 4 changes: spare_s0_inv0 (INVx2_ASAP7_75t_R gone from 10.206 7.56 R0), spare_s0_buf0 (BUFx2_ASAP7_75t_R gone from 10.638 7.56 R0), spare_s0_inv0 (INVx2_ASAP7_75t_R new at 10.26 7.56 R0), spare_s0_buf0 (BUFx2_ASAP7_75t_L new at 10.638 7.56 R0)

Open: a metal-only change that leaves M1 as sign-off reads it needs new V1
vias to land inside the pins' M1 shapes and the router to leave untouched
nets alone; neither holds here.

The stages were changed after these runs: the touched nets are now routed
with every other wire held, and drills E3 and E4 (``eco_drill_02.rst``)
repeat both changes.
