source [file dirname [info script]]/save_stage.tcl

save_stage $::env(BACKEND_DIR) grt
