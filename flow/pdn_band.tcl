source [file dirname [info script]]/grid.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# straps and vias that the grid generator laid
proc supply_boxes { block } {
  set straps {}
  set vias {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via == "NULL" } {
            continue
          }
          set key [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
          if { ![dict exists $vias $key] } {
            lassign [$box getViaXY] x y
            dict set vias $key [list $via [expr { $x - ([$box xMin] + [$box xMax]) / 2 }] \
              [expr { $y - ([$box yMin] + [$box yMax]) / 2 }]]
          }
        } elseif { [$box getWireShapeType] == "STRIPE" } {
          dict lappend straps $net_name/[[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [list $straps $vias]
}

# the generator takes one strap set per layer, so the sets of the halved pitch are added here,
# with copies of its own vias at each crossing of a strap of the same net one layer up or down
set added 0
foreach strap $::grid_straps {
  lassign $strap layer width spacing pitch offset
  if { $layer ni $::grid_halved } {
    continue
  }
  lassign [supply_boxes $block] straps vias
  set tech_layer [$tech findLayer $layer]
  set horizontal [expr { [$tech_layer getDirection] == "HORIZONTAL" }]
  lassign [set ::plan_band_[string tolower $layer]] low high
  set below [[$tech findRoutingLayer [expr { [$tech_layer getRoutingLevel] - 1 }]] getName]
  set above [[$tech findRoutingLayer [expr { [$tech_layer getRoutingLevel] + 1 }]] getName]
  set step [expr { $width + $spacing }]
  for { set base [expr { $offset + $pitch / 2 }] } { $base + $step < $high } { set base [expr { $base + $pitch }] } {
    if { $base < $low } {
      continue
    }
    foreach net_name {VDD VSS} center [list $base [expr { $base + $step }]] {
      set net [$block findNet $net_name]
      set wire [lindex [$net getSWires] 0]
      set a [expr { round(($center - $width / 2) * $dbu) }]
      set b [expr { round(($center + $width / 2) * $dbu) }]
      if { $horizontal } {
        set box [list [$core xMin] $a [$core xMax] $b]
      } else {
        set box [list $a [$core yMin] $b [$core yMax]]
      }
      odb::dbSBox_create $wire $tech_layer {*}$box STRIPE
      incr added
      foreach other [list $below $above] {
        if { ![dict exists $straps $net_name/$other] } {
          continue
        }
        set pair [expr { $other == $below ? "$other/$layer" : "$layer/$other" }]
        if { ![dict exists $vias $pair] } {
          utl::error FLW 941 "no via of the grid between $pair to copy"
        }
        lassign [dict get $vias $pair] via dx dy
        foreach crossing [dict get $straps $net_name/$other] {
          lassign $crossing x0 y0 x1 y1
          set left [expr { max($x0, [lindex $box 0]) }]
          set right [expr { min($x1, [lindex $box 2]) }]
          set bottom [expr { max($y0, [lindex $box 1]) }]
          set top [expr { min($y1, [lindex $box 3]) }]
          if { $left >= $right || $bottom >= $top } {
            continue
          }
          odb::dbSBox_create $wire $via [expr { ($left + $right) / 2 + $dx }] \
            [expr { ($bottom + $top) / 2 + $dy }] STRIPE
        }
      }
    }
  }
}
puts "added $added straps at half pitch over the matrix"
