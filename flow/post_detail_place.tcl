source [file dirname [info script]]/save_stage.tcl

global_connect
save_stage $::env(PLACE_DIR) detail_place

# netlist for the equivalence check, without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACE_DIR)/$::env(DESIGN_NAME)_placed.v
