source $::env(FLOORPLAN_DIR)/plan.tcl
source [file dirname [info script]]/grid.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# group cells and their width
set masters {}
set ::spare_width 0
foreach name $::plan_spare_cells {
  set master [$db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 961 "no spare cell $name in the libraries"
  }
  lappend masters $master
  incr ::spare_width [$master getWidth]
}

# Keep the groups off the lowest straps, whose via stacks come down to the rails and take
# the pin access that a later change needs. The other strap layers leave the cells alone.
set ::spare_keepout {}
lassign [lindex $::grid_straps 0] strap_layer width spacing pitch offset
for { set center $offset } { $center < [lindex $::plan_die 2] + $pitch } { set center [expr { $center + $pitch }] } {
  lappend ::spare_keepout [list [expr { round(($center - $width / 2 - 0.1) * $dbu) }] \
    [expr { round(($center + 1.5 * $width + $spacing + 0.1) * $dbu) }]]
}

# taps and end caps are the only placed cells so far
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# first x at or east of the wanted one where the group is clear of straps and taps
proc free_x { x y } {
  set spans $::spare_keepout
  if { [dict exists $::spare_taken $y] } {
    lappend spans {*}[dict get $::spare_taken $y]
  }
  for { set tries 0 } { $tries < 20 } { incr tries } {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if { $x < $high && $x + $::spare_width > $low } {
        set x [expr { int(ceil(double($high) / $::spare_site_width)) * $::spare_site_width }]
        set moved 1
      }
    }
    if { !$moved } {
      return $x
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  utl::error FLW 962 "no room for a spare group near [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]"
}

proc row_at { block x y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $::spare_width } {
      return $row
    }
  }
  set dbu [$block getDefUnits]
  utl::error FLW 963 "no row holds a spare group at [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]"
}

set listing [open $::env(FLOORPLAN_DIR)/spare_cells.txt w]
puts $listing "instance cell x_um y_um orientation"
set index 0
set area 0
foreach site $::plan_spare_groups {
  lassign $site x_um y_um
  set y [expr { round($y_um * $dbu) }]
  set x [free_x [expr { round($x_um * $dbu) }] $y]
  set orient [[row_at $block $x $y] getOrient]

  # tie cells of the group first, then the gates that they hold
  set high [odb::dbNet_create $block spare_${index}_high]
  set low [odb::dbNet_create $block spare_${index}_low]
  foreach master $masters {
    regexp {^([A-Z0-9]+)x} [$master getName] -> function
    set inst [odb::dbInst_create $block $master spare_${index}_[string tolower $function]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set pin [$iterm getMTerm]
      if { [$pin getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$pin getIoType] == "OUTPUT" } {
        switch $function {
          TIEHI { $iterm connect $high }
          TIELO { $iterm connect $low }
        }
      # nand and and-or inputs high, all others low
      } elseif { [string match NAND* $function] || [string match AOI* $function] } {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    puts $listing [format "%s %s %.3f %.3f %s" [$inst getName] [$master getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $orient]
    $inst setDoNotTouch 1
    set x [expr { $x + [$master getWidth] }]
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr index
}
close $listing
puts [format "placed %d spare groups of %d cells, %.1f um2" $index [llength $masters] [expr { double($area) / $dbu / $dbu }]]
