# Edit step of a metal-only change of the tile: the patch's gates take
# spares of their domain, and the touched nets lose their wires
# (eco_held_route.py routes them; tile_eco_metal_finish.tcl writes the
# result).
source [file dirname [info script]]/tile_backend.tcl
source [file dirname [info script]]/eco_spares.tcl
load_stage 0_base.odb 0
set block [ord::get_db_block]
set fence_group [$block findGroup XB]
set domain_of {apply {{inst} {expr {[$inst getGroup] eq $::fence_group ? "VDD_XB" : "VDD"}}}}

eco_begin
source $::env(ECO_PATCH)
eco_write_log $reports/eco_gates.rpt
eco_release $results $reports
