# Edit step of a metal-only change of the slice: the patch's gates take
# spares, and the touched nets lose their wires (eco_held_route.py routes
# them; slice_eco_metal_finish.tcl writes the result).
source $::env(SLICE_SCRIPTS)/slice_backend.tcl
source $::env(SLICE_SCRIPTS)/eco_spares.tcl
load_stage 0_base.odb
set domain_of {apply {{inst} {return VDD}}}

eco_begin
source $::env(ECO_PATCH)
eco_write_log $reports/eco_gates.rpt
eco_release $results $reports
