source [file dirname [info script]]/save_stage.tcl

set block [ord::get_db_block]

# leaf nets of the ungated register tree
proc register_tree_leaves { block port } {
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        incr flops
      }
    }
    if { $flops > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SRAM clock pins back on the register tree
# Each SRAM gets a buffer of the leaf size, fed from the net that feeds the nearest leaf buffer,
# so that it sits as deep in the tree as the flops and its 25 fF pin loads no leaf of theirs.
set leaves [register_tree_leaves $block clk]
if { [llength $leaves] == 0 } {
  utl::error FLW 962 "no register tree below clk"
}
set dbu [$block getDefUnits]
set index 0
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [net_driver $best]
  set feed ""
  foreach iterm [$leaf_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set feed [$iterm getNet]
    }
  }
  $pin connect $feed

  # two microns outside the pin edge, which is the east edge of a mirrored SRAM
  set side [expr { [$inst getOrient] in {MY R180} ? 2.0 : -2.0 }]
  set location [list [expr { double($pin_x) / $dbu + $side }] [expr { double($pin_y) / $dbu }]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [list [get_pins $name/clk]] -location $location \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index
  puts "$name/clk on [$feed getName] beside leaf [$leaf_buffer getName], [format %.1f [expr { double($best_distance) / $dbu }]] um away"
  incr index
}
detailed_placement

# timing with the tree: port budgets now follow the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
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
