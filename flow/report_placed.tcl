source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set period [get_property [get_clocks core_clk] period]

# timing at the slow corner, ideal clocks
puts "setup at placement, slow corner, ideal clocks"
report_wns -digits 1
report_tns -digits 1
puts "worst setup slack [format %.1f [sta::worst_slack -max]] ps against a limit of [format %.1f [expr { -0.05 * $period }]] ps"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

# failing endpoints by unit
set failing $::env(PLACE_DIR)/failing_endpoints.txt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end > $failing
set handle [open $failing]
set units [dict create]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> endpoint] } {
    regexp {^([^./]+)} $endpoint -> unit
    dict incr units $unit
  }
}
close $handle
foreach unit [lsort [dict keys $units]] {
  puts "failing endpoints in $unit: [dict get $units $unit]"
}

# area and utilization
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flavors [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr flavors $flavor
}
set instances [llength [$block getInsts]]
set macros [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
puts [format "placed instances %d (%d logic cells, %d macros, %d taps)" $instances $cells $macros \
  [expr { $instances - $cells - $macros }]]
puts [format "die %.3f x %.3f um, core area %.1f um2" [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] $core_area]
puts [format "cell area %.1f um2, macro area %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# threshold flavors
foreach flavor [lsort [dict keys $flavors]] {
  puts [format "flavor %-3s %6d cells, %5.2f%%" $flavor [dict get $flavors $flavor] \
    [expr { 100.0 * [dict get $flavors $flavor] / $cells }]]
}
set slvt [expr { [dict exists $flavors SL] ? [dict get $flavors SL] : 0 }]
puts [format "SLVT share %.2f%% against a limit of 28%%" [expr { 100.0 * $slvt / $cells }]]

# scan enable tree: buffers and inverters only, down to the scan and clock gate pins
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set sinks 0
set strays 0
set widest 0
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if { [regexp {^(BUF|INV)} [$master getName]] } {
      incr buffers
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    } elseif { [[$iterm getMTerm] getName] == "SE" } {
      incr sinks
    } else {
      incr strays
      puts "scan enable reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set widest [expr { max($widest, $loads) }]
}
puts "scan enable tree: $buffers buffers and inverters, $sinks scan enable pins, $strays other pins, largest fanout $widest"

# scan chains as stitched
set handle [open $::env(PLACE_DIR)/scan_chains.json]
set text [read $handle]
close $handle
foreach { - chain clock length } [regexp -all -inline {"chain": (\d+), "clock": "(\w+)", "length": (\d+)} $text] {
  puts "scan chain $chain: $length flops in the $clock clock"
}
