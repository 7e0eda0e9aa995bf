source [file dirname [info script]]/save_stage.tcl
source $::env(FLOORPLAN_DIR)/plan.tcl
source [file dirname [info script]]/pdn_band.tcl

set block [ord::get_db_block]

# supply shapes by layer
set supply_shapes [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        continue
      }
      dict lappend supply_shapes [[$box getTechLayer] getName] \
        [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# no pin on a strap of its own layer
set shorts 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { ![dict exists $supply_shapes $layer] } {
        continue
      }
      foreach shape [dict get $supply_shapes $layer] {
        lassign $shape net x0 y0 x1 y1
        if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          puts "pin [$bterm getName] on $layer overlaps $net"
          incr shorts
        }
      }
    }
  }
}
if { $shorts > 0 } {
  utl::error FLW 931 "$shorts pins overlap the power grid"
}

# every supply net joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage $::env(FLOORPLAN_DIR) pdn
