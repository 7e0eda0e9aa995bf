source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/save_stage.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0 }]

# routed parasitics
proc read_routed_parasitics { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}
read_routed_parasitics

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco before: setup %.1f hold %.1f, margins %s and %s" $setup $hold $setup_margin $hold_margin]
source [file dirname [info script]]/port_buffers.tcl
set bare [llength [bare_input_ports]]
puts "eco before: $bare input ports without a port buffer"
if { $setup >= $setup_margin && $hold >= $hold_margin && $bare == 0 } {
  puts "eco: nothing to mend, the routed database stays as it is"
} else {
  # cells as they stand, to find the nets whose pins move
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # the first cells behind the input ports keep their masters and places, so that the repair never moves
  # a port's load away from its pin
  set port_cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] == "INPUT" && $net != "NULL" && ![$net isSpecial] } {
      foreach iterm [$net getITerms] {
        lappend port_cells [$iterm getInst]
      }
    }
  }
  foreach inst $port_cells {
    $inst setDoNotTouch 1
  }

  if { [info exists ::env(REPAIR_HOOK)] } {
    source $::env(REPAIR_HOOK)
  }
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose

  foreach inst $port_cells {
    $inst setDoNotTouch 0
  }
  buffer_bare_input_ports BUFx3_ASAP7_75t_R
  detailed_placement
  check_placement -verbose

  # wires of every net on a new, resized or moved cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  read_routed_parasitics
  puts [format "eco after: setup %.1f hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]

  write_db $::env(RESULTS_DIR)/5_route.odb
}
set bare [bare_input_ports]
if { [llength $bare] > 0 } {
  puts "FAIL eco: [llength $bare] input ports without a port buffer"
  exit 1
}
save_stage $::env(BACKEND_DIR) eco
