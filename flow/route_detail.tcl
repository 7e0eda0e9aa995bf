source [file dirname [info script]]/save_stage.tcl

# the router's own tree repair, where the tools give one
set_propagated_clock [all_clocks]
if { [info exists ::env(ROUTE_CLOCK_HOOK)] && $::env(ROUTE_CLOCK_HOOK) ne "" } {
  source $::env(ROUTE_CLOCK_HOOK)
}

save_stage $::env(BACKEND_DIR) detail_route
