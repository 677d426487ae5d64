source $::env(SLICE_SCRIPTS)/slice_backend.tcl
source $::env(SLICE_SCRIPTS)/eco_spares.tcl
load_stage 0_base.odb
set domain_of {apply {{inst} {return VDD}}}

eco_begin
source $::env(ECO_PATCH)
eco_route $reports
eco_write_log $reports/eco_gates.rpt
check_placement -verbose
check_antennas -report_file $reports/eco_antennas.rpt

write_db $results/6_eco.odb
write_def $results/6_eco.def
write_verilog $results/6_eco.v
