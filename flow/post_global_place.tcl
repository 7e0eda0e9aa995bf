source [file dirname [info script]]/save_stage.tcl

save_stage $::env(PLACE_DIR) global_place

source [file dirname [info script]]/scan_stitch.tcl
global_connect
save_stage $::env(PLACE_DIR) stitch
