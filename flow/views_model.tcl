set corner $::env(VIEW_CORNER)
foreach lib $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# the kit has one set of extraction rules, so every corner gets the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEW_DIR)/novara_rpl_$corner.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# the model counts source latency into its arcs, and the top gives its own
set_clock_latency -source 0 [all_clocks]
set model $::env(VIEW_DIR)/novara_rpl_$corner.raw.lib
write_timing_model -library_name novara_rpl_$corner -cell_name novara_rpl $model

# an output load point at each port's operating load, from release 1.2 on; release 1.1's views are written as released
if {$::env(VIEW_OPERATING_LOADS)} {
  source [file dirname [info script]]/views_loads.tcl
}
