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

proc input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

# nets from a leaf buffer's input up to the clock port
proc feed_chain { leaf_buffer } {
  set chain {}
  set buffer $leaf_buffer
  while { $buffer != "NULL" } {
    set net [[input_pin $buffer] getNet]
    lappend chain $net
    set buffer [net_driver $net]
  }
  return $chain
}

proc mean_flop_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [expr { $total / $count }]
}

# The feed of a far SRAM loads a trunk net with its wire, which delays every register below that net.
# Each tapped trunk buffer takes the size whose output arrival comes nearest its arrival before the feeds.
proc tree_output_arrival { inst } {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

proc restore_tapped_arrivals { feeds } {
  set tapped [dict create]
  dict for { name feed } $feeds {
    set driver [net_driver [[input_pin [lindex $feed 0]] getNet]]
    if { $driver != "NULL" && [dict exists $::tree_arrivals [$driver getName]] } {
      dict set tapped [$driver getName] $driver
    }
  }
  set db [ord::get_db]
  set sizes {}
  dict for { name driver } $tapped {
    set original [$driver getMaster]
    regsub {^BUFx[0-9]+f?_} [$original getName] {} flavor
    set target [dict get $::tree_arrivals $name]
    set best $original
    set best_gap [expr { abs([tree_output_arrival $driver] - $target) }]
    foreach size {2 3 4 5 6f 8 10 12 12f 16f 24} {
      set master [$db findMaster BUFx${size}_$flavor]
      if { $master == "NULL" } {
        continue
      }
      $driver swapMaster $master
      set gap [expr { abs([tree_output_arrival $driver] - $target) }]
      if { $gap < $best_gap } {
        set best $master
        set best_gap $gap
      }
    }
    $driver swapMaster $best
    lappend sizes [list $driver $original]
    puts "$name: [$original getName] to [$best getName], [format %.1f $best_gap] ps from its arrival before the feeds"
  }
  return $sizes
}

proc undo_sizes { sizes } {
  foreach entry $sizes {
    lassign $entry driver master
    $driver swapMaster $master
  }
}

# SRAM clock pins back on the register tree
# Each SRAM gets a buffer of the leaf size beside its pin, fed from a net on the way to the nearest leaf
# buffer, so that its 25 fF pin loads no leaf of the flops.
set leaves [register_tree_leaves $block clk]
if { [llength $leaves] == 0 } {
  utl::error FLW 962 "no register tree below clk"
}
estimate_parasitics -placement
set ::tree_arrivals [dict create]
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    dict set ::tree_arrivals [$inst getName] [tree_output_arrival $inst]
  }
}

set dbu [$block getDefUnits]
set feeds [dict create]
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
  set chain [feed_chain $leaf_buffer]
  $pin connect [lindex $chain 0]

  # two microns outside the pin edge, which is the east edge of a mirrored SRAM
  set side [expr { [$inst getOrient] in {MY R180} ? 2.0 : -2.0 }]
  set location [list [expr { double($pin_x) / $dbu + $side }] [expr { double($pin_y) / $dbu }]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [list [get_pins $name/clk]] -location $location \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index
  dict set feeds $name [list [net_driver [$pin getNet]] $chain]
  puts "$name/clk near leaf [$leaf_buffer getName], [format %.1f [expr { double($best_distance) / $dbu }]] um away"
  incr index
}
detailed_placement

# The wire from the feed to a far SRAM makes it late. Each SRAM takes the level of its chain, up to three
# above the leaf's own, and the size of its feed buffer whose arrival comes nearest the mean of the flops.
# Sizes that leave the SRAM pin a slew over 60 ps are not taken.
proc feed_choices { name buffer mean } {
  set db [ord::get_db]
  set original [$buffer getMaster]
  regsub {^BUFx[0-9]+f?_} [$original getName] {} flavor
  set best [list 1e9 $original]
  foreach size {4 5 6f 8 10 12 12f 16f 24} {
    set master [$db findMaster BUFx${size}_$flavor]
    if { $master == "NULL" } {
      continue
    }
    $buffer swapMaster $master
    set pin [get_pins $name/clk]
    set gap [expr { abs([get_property $pin arrival_max_rise] - $mean) }]
    if { [get_property $pin slew_max_rise] <= 60.0 && $gap < [lindex $best 0] } {
      set best [list $gap $master]
    }
  }
  $buffer swapMaster $original
  return $best
}

set choices [dict create]
for { set level 0 } { $level < 3 } { incr level } {
  dict for { name feed } $feeds {
    lassign $feed buffer chain
    set input [input_pin $buffer]
    $input disconnect
    $input connect [lindex $chain [expr { min($level, [llength $chain] - 1) }]]
  }
  estimate_parasitics -placement
  set sizes [restore_tapped_arrivals $feeds]
  set mean [mean_flop_arrival core_clk]
  dict for { name feed } $feeds {
    dict lappend choices $name [feed_choices $name [lindex $feed 0] $mean]
  }
  undo_sizes $sizes
}
dict for { name feed } $feeds {
  lassign $feed buffer chain
  set gaps {}
  foreach choice [dict get $choices $name] {
    lappend gaps [lindex $choice 0]
  }
  set level [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set master [lindex [dict get $choices $name] $level 1]
  if { [lindex $gaps $level] >= 1e9 } {
    utl::error FLW 963 "no feed of $name/clk keeps its slew within 60 ps"
  }
  $buffer swapMaster $master
  set input [input_pin $buffer]
  $input disconnect
  $input connect [lindex $chain [expr { min($level, [llength $chain] - 1) }]]
  puts "$name/clk fed [expr { $level + 1 }] levels above the nearest leaf by [$master getName], [format %.1f [lindex $gaps $level]] ps from the flops' mean"
}
estimate_parasitics -placement
restore_tapped_arrivals $feeds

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
