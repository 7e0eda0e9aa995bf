source [file dirname [info script]]/save_stage.tcl

set block [ord::get_db_block]

# timing with the tree: port budgets now follow the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/scan_order.tcl

puts "before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
if { [info exists ::env(REPAIR_HOOK)] } {
  source $::env(REPAIR_HOOK)
}
repair_timing_helper
if { [info exists ::env(REPAIR_DONE_HOOK)] } {
  source $::env(REPAIR_DONE_HOOK)
}
source [file dirname [info script]]/port_buffers.tcl
buffer_bare_input_ports BUFx3_ASAP7_75t_R
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

global_connect
save_stage $::env(BACKEND_DIR) cts
