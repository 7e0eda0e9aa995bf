source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures 0

# constraints: every object query of the mode's file must match something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [unchecked_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      puts "constraint matches nothing: QUERY $args"
      incr ::unmatched
    }
    return $found
  }]
}
set unmatched 0
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename unchecked_$query $query
}
if { $unmatched > 0 } {
  puts "FAIL $unmatched queries of $::env(CHECK_SDC) match nothing"
  incr failures
}

# every endpoint constrained, every register clocked
estimate_parasitics -placement
set report $::env(PLACE_DIR)/check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle

# The spare flops have their clock tied off until a change uses them, so their clock pins are
# taken out of the list. A warning stays if it names any other pin.
set sections {Warning:[^\n]*(?:\n[ \t]+[^\n]*)*}
set kept [string trim [regsub -all $sections $text {}]]
set spare_pins 0
foreach section [regexp -all -inline $sections $text] {
  set lines [split $section "\n"]
  set others [lsearch -all -inline -not -regexp [lrange $lines 1 end] {^\s+spare_\d+_\w+/}]
  incr spare_pins [expr { [llength $lines] - 1 - [llength $others] }]
  if { [llength $lines] == 1 || [llength $others] > 0 } {
    lappend kept [join [concat [lindex $lines 0] $others] "\n"]
  }
}
puts "spare cell pins left out of the constraint check: $spare_pins"
set text [string trim [join $kept "\n"]]
if { $text != "" } {
  puts $text
  puts "FAIL constraints leave gaps, see $report"
  incr failures
}

# macros inside the core, on the manufacturing grid, fixed, overlapping nothing
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach { layer shape } [join [$iterm getGeometries]] {
      set tracks [expr { [$layer getDirection] == "VERTICAL" ? [[$block findTrackGrid $layer] getGridX] : [[$block findTrackGrid $layer] getGridY] }]
      set center [expr { [$layer getDirection] == "VERTICAL" ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2 }]
      if { [lsearch -exact -integer -sorted $tracks $center] < 0 } {
        puts "FAIL macro $name has pin [[$iterm getMTerm] getName] off the [$layer getName] tracks"
        incr failures
      }
      break
    }
    break
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      puts "FAIL macros $name and $other_name overlap"
      incr failures
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $macros] != 12 } {
  puts "FAIL [llength $macros] macros, 12 expected"
  incr failures
}

# every supply pin on its supply net, and each supply net whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr loose
      if { $loose <= 10 } {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $loose > 0 } {
  puts "FAIL $loose supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "FAIL $net: $message"
    incr failures
  }
}

# no input port meets logic before a buffer, an inverter or a register
source [file dirname [info script]]/port_buffers.tcl
set bare [bare_input_ports]
if { [llength $bare] > 0 } {
  foreach bterm [lrange $bare 0 9] {
    puts "input port [$bterm getName] drives logic with no buffer between"
  }
  puts "FAIL [llength $bare] input ports without a port buffer"
  incr failures
}

# legal rows and sites
if { [catch { check_placement -verbose } message] } {
  puts "FAIL illegal placement: $message"
  incr failures
}

if { $failures > 0 } {
  puts "placement check of $::env(CHECK_SDC): $failures failures"
  exit 1
}
puts "placement check of $::env(CHECK_SDC): passed"
