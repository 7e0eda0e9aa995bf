set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Each reissue lane takes payloads from both threads, so its registers lose nothing on the input
# side by sitting at either end. They are fenced in beside their own output pins, which
# carry the tighter budget.
set density 0.5
set edge_gap 4.0

foreach lane {0 1} {
  # registers of the lane, with the gates that feed them alone
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string first "u_reissue.g_lane\[$lane\]." $name] == 0 && [[$inst getMaster] isSequential] } {
      lappend members $inst
    }
  }
  set registers [llength $members]
  set feeders {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || [[[$driver getInst] getMaster] isSequential] } {
        continue
      }
      set own 1
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [lsearch -exact $members [$load getInst]] < 0 } {
          set own 0
        }
      }
      if { $own && [lsearch -exact $feeders [$driver getInst]] < 0 } {
        lappend feeders [$driver getInst]
      }
    }
  }
  lappend members {*}$feeders
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }

  # span of the lane's output pins on the west edge
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^iq_reissue_payload\[(\d+)\]$} [$bterm getName] -> bit] || $bit / 128 != $lane } {
      continue
    }
    set box [$bterm getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  set low [tcl::mathfunc::min {*}$low]
  set high [tcl::mathfunc::max {*}$high]

  # strip along the edge, clear of the port buffers, wide enough for the members at the density
  set width [expr { $area / $density / (double($high - $low) / $dbu) }]
  set x0 [expr { round($edge_gap * $dbu) }]
  set x1 [expr { round(($edge_gap + $width) * $dbu) }]
  set region [odb::dbRegion_create $block reissue_lane$lane]
  odb::dbBox_create $region $x0 $low $x1 $high
  set group [odb::dbGroup_create $region reissue_lane$lane]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "reissue lane %d: %d registers and %d gates, %.1f um2, fenced in x %.2f to %.2f, y %.2f to %.2f um" \
    $lane $registers [llength $feeders] $area [expr { double($x0) / $dbu }] [expr { double($x1) / $dbu }] \
    [expr { double($low) / $dbu }] [expr { double($high) / $dbu }]]
}
