source $::env(SLICE_SCRIPTS)/slice_backend.tcl
source $::env(SLICE_SCRIPTS)/eco_spares.tcl
load_stage 5_eco_routed.odb
eco_finish $results $reports
