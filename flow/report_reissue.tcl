source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc worst_slack_to { pins } {
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# half perimeter of a net, over its ports and the centres of its cells
proc net_length { net } {
  set xs {}
  set ys {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu }]
}

# wire from an output port back through its buffers to the cell that drives it
proc port_length { bterm } {
  set net [$bterm getNet]
  set length 0.0
  for { set hop 0 } { $hop < 8 } { incr hop } {
    set length [expr { $length + [net_length $net] }]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return $length
}

puts "[file tail $::env(REPORT_ODB)]: worst setup slack [format %.1f [sta::worst_slack -max]] ps"

foreach lane {0 1} {
  # output nets of the lane
  set total 0.0
  set longest 0.0
  set outputs {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^iq_reissue_(payload|valid|thread)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
      continue
    }
    set width [expr { $bus == "payload" ? 128 : 1 }]
    if { $bit / $width != $lane } {
      continue
    }
    set length [port_length $bterm]
    set total [expr { $total + $length }]
    set longest [expr { max($longest, $length) }]
    lappend outputs [get_ports [$bterm getName]]
  }
  set count [llength $outputs]

  # where the lane registers sit
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string first "u_reissue.g_lane\[$lane\]." $name] == 0 && [[$inst getMaster] isSequential] } {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr registers
    }
  }

  set lane_pins [get_pins "u_reissue.g_lane\\\[$lane\\\].*/D"]
  puts [format "lane %d: %d output nets, %.0f um in all, %.1f um mean, %.1f um longest, register to port" \
    $lane $count $total [expr { $total / $count }] $longest]
  puts [format "lane %d: %d registers centred at (%.1f, %.1f) um" $lane $registers \
    [expr { $sum_x / $registers / $dbu }] [expr { $sum_y / $registers / $dbu }]]
  puts "lane $lane: worst setup slack [worst_slack_to $outputs] ps to the ports, [worst_slack_to $lane_pins] ps into the registers"
}
