source [file dirname [info script]]/tile_backend.tcl
source [file dirname [info script]]/eco_spares.tcl
load_stage 0_base.odb 0
set block [ord::get_db_block]
set fence_group [$block findGroup XB]
set domain_of {apply {{inst} {expr {[$inst getGroup] eq $::fence_group ? "VDD_XB" : "VDD"}}}}

eco_begin
source $::env(ECO_PATCH)
# Every signal wire is routed again, as in the tile's ECO: with the touched
# nets alone the router stopped on scan pins without access (DRT-1231) in
# two attempts of run E1.
eco_route $reports all
eco_write_log $reports/eco_gates.rpt
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt

write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_eco.spef
