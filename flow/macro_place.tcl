source $::env(FLOORPLAN_DIR)/plan.tcl

set block [ord::get_db_block]

# one macro for each slot of the floorplan, found by master and name
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != [llength $::plan_macros] } {
  utl::error FLW 911 "[llength $macros] macros for [llength $::plan_macros] slots"
}

foreach slot $::plan_macros {
  lassign $slot role master x y orient
  set found {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master && [string match "*${role}\[./\]*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 912 "[llength $found] instances of $master match $role"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at $x $y $orient"
}
