source [file dirname [info script]]/save_stage.tcl

save_stage $::env(FLOORPLAN_DIR) floorplan

source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/spare_cells.tcl
source [file dirname [info script]]/lane_regions.tcl
save_stage $::env(FLOORPLAN_DIR) scan_swap
