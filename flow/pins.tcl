source $::env(FLOORPLAN_DIR)/plan.tcl
source [file dirname [info script]]/grid.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ports by bus name, in bit order
set ::buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
    dict set ::buses $bus $bit $name
  } else {
    dict set ::buses $name -1 $name
  }
}

proc bits { bus { from 0 } { count -1 } } {
  set all [dict get $::buses $bus]
  if { [dict exists $all -1] } {
    return [list [dict get $all -1]]
  }
  if { $count < 0 } {
    set count [dict size $all]
  }
  set names {}
  for { set bit $from } { $bit < $from + $count } { incr bit } {
    lappend names [dict get $all $bit]
  }
  return $names
}

proc lane { bus lane lanes } {
  set width [expr { [dict size [dict get $::buses $bus]] / $lanes }]
  return [bits $bus [expr { $lane * $width }] $width]
}

# track slots on one edge, clear of the straps that will run to it
proc edge_slots { edge low high layers } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set slots {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { $edge == "west" } {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set keepout {}
    foreach strap $::grid_straps {
      lassign $strap strap_layer width spacing pitch offset
      if { $strap_layer != $layer_name } {
        continue
      }
      # the offset is the centre of the set's first strap
      for { set start $offset } { $start < $high + $pitch } { set start [expr { $start + $pitch }] } {
        lappend keepout [list [expr { $start - $width / 2 - 0.2 }] [expr { $start + 1.5 * $width + $spacing + 0.2 }]]
      }
    }
    foreach used $::reserved {
      if { [lindex $used 1] == $layer_name } {
        lappend keepout [list [expr { [lindex $used 0] - 0.1 }] [expr { [lindex $used 0] + 0.1 }]]
      }
    }
    set index 0
    foreach track $tracks {
      set position [expr { double($track) / $dbu }]
      if { $position < $low + 0.5 || $position > $high - 0.5 } {
        continue
      }
      set blocked 0
      foreach span $keepout {
        if { $position >= [lindex $span 0] && $position <= [lindex $span 1] } {
          set blocked 1
        }
      }
      # every second track, so that each pin keeps a free neighbor
      if { !$blocked && [incr index] % 2 == 0 } {
        lappend slots [list $position $layer_name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# spread the ports evenly over the slots, in order from low to high
proc place_band { edge span layers ports } {
  set die $::plan_die
  set slots [edge_slots $edge [lindex $span 0] [lindex $span 1] $layers]
  set count [llength $ports]
  if { $count > [llength $slots] } {
    utl::error FLW 901 "$count pins for [llength $slots] slots on the $edge edge from $span"
  }
  for { set i 0 } { $i < $count } { incr i } {
    set slot [lindex $slots [expr { int(($i + 0.5) * [llength $slots] / $count) }]]
    lassign $slot position layer
    switch $edge {
      west { set location [list 0 $position] }
      north { set location [list $position [lindex $die 3]] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    dict incr ::placed [lindex $ports $i]
  }
}

# the placer notes each pin that it centres on a track
suppress_message PPL 70

set ::placed [dict create]
set ::reserved {}
set horizontal_layers {M4 M6}
set vertical_layers {M5 M7}

# clk at the middle of the west edge
set middle_y [expr { [lindex $::plan_die 3] / 2 }]
set clk_slots [edge_slots west [expr { $middle_y - 1 }] [expr { $middle_y + 1 }] M4]
set clk_y [lindex [lindex $clk_slots [expr { [llength $clk_slots] / 2 }]] 0]
place_pin -pin_name clk -layer M4 -location [list 0 $clk_y] -force_to_die_boundary
lappend ::reserved [list $clk_y M4]
dict set ::placed clk 1

# west middle band: one group per entry, entry 0 at the north end, clock and indices at the middle
set entries [llength [bits iq_cancel_vector]]
set north_entries {}
set south_entries {}
for { set entry 0 } { $entry < $entries } { incr entry } {
  set group {}
  for { set port 0 } { $port < 4 } { incr port } {
    lappend group [lindex [bits iq_wake_vector] [expr { $port * $entries + $entry }]]
  }
  lappend group [lindex [bits iq_entry_thread] $entry] [lindex [bits iq_cancel_vector] $entry]
  if { $entry < $entries / 2 } {
    set north_entries [concat $group $north_entries]
  } else {
    set south_entries [concat $group $south_entries]
  }
}
set center [concat [bits iq_wake_valid] [bits iq_wake_index] [bits iq_wake_load] \
  [bits iq_load_grant] [bits iq_pick_valid] [bits iq_pick_index]]
set middle [concat $south_entries $center $north_entries]
place_band west $::plan_pins_west_middle $horizontal_layers $middle

# west north and south parts: payload lanes 0-1 and reissue lane 0 beside thread 0, lanes 2-3 and lane 1 beside thread 1
set width [llength [lane iq_reissue_payload 0 2]]
foreach { band lanes reissue } { west_north {0 1} 0 west_south {2 3} 1 } {
  set ports {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    foreach payload_lane $lanes {
      lappend ports [lindex [lane iq_payload_data $payload_lane 4] $bit]
    }
    lappend ports [lindex [lane iq_reissue_payload $reissue 2] $bit]
  }
  foreach payload_lane $lanes {
    lappend ports [lindex [bits iq_payload_valid] $payload_lane]
    lappend ports {*}[lane iq_payload_index $payload_lane 4]
  }
  lappend ports [lindex [bits iq_reissue_valid] $reissue] [lindex [bits iq_reissue_thread] $reissue] \
    [lindex [bits iq_reissue_ready] $reissue] [lindex [bits iq_reissue_retry] $reissue]
  # data at the outer end, control toward the middle band
  if { $band == "west_north" } {
    set ports [lreverse $ports]
  }
  place_band west [set ::plan_pins_$band] $horizontal_layers $ports
}

# north edge, west end: ring, scan and the ring clock and resets
set north [concat [bits rst_n] [bits ring_rst_n] [bits ring_clk] \
  [bits ring_in_valid] [bits ring_in_flit] [bits ring_out_valid] [bits ring_out_flit] \
  [bits scan_en] [bits scan_in] [bits scan_out]]
place_band north $::plan_pins_north $vertical_layers $north

# south edge, west end: data cache
set south [concat [bits dc_resp_valid] [bits dc_resp_hit] [bits dc_resp_fill_id] \
  [bits dc_fill_valid] [bits dc_fill_id]]
place_band south $::plan_pins_south $vertical_layers $south

# every port exactly once
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![dict exists $::placed $name] } {
    lappend missing $name
  } elseif { [dict get $::placed $name] != 1 } {
    utl::error FLW 902 "port $name placed [dict get $::placed $name] times"
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 903 "[llength $missing] ports have no place: [lrange $missing 0 9]"
}

# legality: each pin centred on a track of its layer and clear of its neighbours
set shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set upright [expr { [$layer getDirection] == "VERTICAL" }]
      set grid [$block findTrackGrid $layer]
      set tracks [expr { $upright ? [$grid getGridX] : [$grid getGridY] }]
      set center [expr { $upright ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2 }]
      if { [lsearch -exact -integer -sorted $tracks $center] < 0 } {
        utl::error FLW 904 "pin [$bterm getName] on [$layer getName] is off the tracks"
      }
      set low [expr { $upright ? [$box xMin] : [$box yMin] }]
      set high [expr { $upright ? [$box xMax] : [$box yMax] }]
      set edge [expr { $upright ? [$box yMin] : [$box xMin] }]
      dict lappend shapes [$layer getName]/$edge [list $low $high [$bterm getName]]
    }
  }
}
dict for { key boxes } $shapes {
  set spacing [[$tech findLayer [lindex [split $key /] 0]] getSpacing]
  set boxes [lsort -integer -index 0 $boxes]
  foreach previous [lrange $boxes 0 end-1] next [lrange $boxes 1 end] {
    if { [lindex $next 0] - [lindex $previous 1] < $spacing } {
      utl::error FLW 905 "pins [lindex $previous 2] and [lindex $next 2] on [lindex [split $key /] 0] are too close"
    }
  }
}
puts "placed [dict size $::placed] pins on tracks, none closer than its layer's spacing"
