source [file dirname [info script]]/tile_backend.tcl
source [file dirname [info script]]/eco_spares.tcl
load_stage 5_eco_routed.odb 0
eco_finish $results $reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_eco.spef
