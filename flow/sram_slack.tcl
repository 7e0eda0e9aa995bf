set corner $::env(VIEW_CORNER)
foreach lib $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_DIR)/novara_rpl_$corner.spef

# the SRAM views are typical only, so these slacks carry the estimate of the macros' own delays
set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
set outputs [get_pins -of_objects $srams -filter "direction == output"]
set inputs [get_pins -of_objects $srams -filter "direction == input"]
puts "sram $corner read setup [format %.1f [get_property [lindex [find_timing_paths -from $outputs -path_delay max] 0] slack]]"
puts "sram $corner input setup [format %.1f [get_property [lindex [find_timing_paths -to $inputs -path_delay max] 0] slack]]"
puts "sram $corner input hold [format %.1f [get_property [lindex [find_timing_paths -to $inputs -path_delay min] 0] slack]]"
