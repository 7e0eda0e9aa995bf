set block [ord::get_db_block]
set chains 16

proc scan_flop { inst } {
  return [expr { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] }]
}

# buffers and inverters by master
set ::repeater_kinds [dict create]
proc repeater_kind { inst } {
  set master [[$inst getMaster] getName]
  if { ![dict exists $::repeater_kinds $master] } {
    set kind ""
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if { $cell != "" } {
      if { [get_property [lindex $cell 0] is_buffer] } {
        set kind buffer
      } elseif { [get_property [lindex $cell 0] is_inverter] } {
        set kind inverter
      }
    }
    dict set ::repeater_kinds $master $kind
  }
  return [dict get $::repeater_kinds $master]
}

proc load_count { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# Scan loads behind a net, through any buffers and inverters. Each is a list of the kind (flop or port),
# the load, the inverters passed and the repeater inputs on the way.
proc scan_loads { net inversions path } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend found [list port $bterm $inversions $path]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" && [scan_flop $inst] } {
      lappend found [list flop $inst $inversions $path]
      continue
    }
    set kind [repeater_kind $inst]
    if { $kind == "" } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set passed [expr { $inversions + ($kind == "inverter") }]
        lappend found {*}[scan_loads [$output getNet] $passed [concat $path [list $iterm]]]
      }
    }
  }
  return $found
}

proc drivers { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc leaf_net { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    utl::error FLW 972 "scan flop [$inst getName] has no clock net"
  }
  return [$net getName]
}

proc leaf_changes { flops } {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [leaf_net $inst]
    if { $previous != "" && $leaf != $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# chains as stitched
set total 0
foreach inst [$block getInsts] {
  if { [scan_flop $inst] } {
    incr total
  }
}
set seen [dict create]
set heads {}
set tails {}
set old_orders {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" || [$in_port getNet] == "NULL" } {
    utl::error FLW 973 "no connected scan port pair for chain $chain"
  }
  set net [$in_port getNet]
  set order {}
  while { 1 } {
    set loads [scan_loads $net 0 {}]
    if { [llength $loads] != 1 } {
      utl::error FLW 974 "chain $chain: net [$net getName] reaches [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind load inversions path
    if { $inversions % 2 } {
      utl::error FLW 974 "chain $chain: net [$net getName] reaches its scan load through $inversions inverters"
    }
    if { $kind == "port" } {
      break
    }
    if { [dict exists $seen [$load getName]] } {
      utl::error FLW 974 "chain $chain: flop [$load getName] is reached twice"
    }
    dict set seen [$load getName] $chain
    lappend order $load
    set net [[$load findITerm QN] getNet]
    if { $net == "NULL" } {
      utl::error FLW 974 "chain $chain: flop [$load getName] drives nothing"
    }
  }
  if { [$load getName] != [$out_port getName] || [llength $order] == 0 } {
    utl::error FLW 974 "chain $chain ends on [$load getName] after [llength $order] flops"
  }
  lappend old_orders $order

  # The new first flop takes the net that fed the old one, so that the port keeps the buffers that placement
  # put behind it.
  set head [[[lindex $order 0] findITerm SI] getNet]
  if { [llength [drivers $head]] != 1 } {
    utl::error FLW 971 "chain $chain: net [$head getName] has [llength [drivers $head]] drivers"
  }
  lappend heads $head

  # The last flop takes the input of the stretch that serves the port alone. Repair has moved functional
  # loads behind some stitched output buffers, so the stretch can start further down.
  set tail $out_port
  set index [llength $path]
  while { $index > 0 && [load_count [$tail getNet]] == 1 } {
    incr index -1
    set tail [lindex $path $index]
  }
  set inverters 0
  foreach iterm [lrange $path $index end] {
    incr inverters [expr { [repeater_kind [$iterm getInst]] == "inverter" }]
  }
  if { $inverters % 2 } {
    utl::error FLW 975 "chain $chain: $inverters inverters between [[$tail getNet] getName] and the port"
  }
  lappend tails $tail
}
if { [dict size $seen] != $total } {
  utl::error FLW 976 "the chains hold [dict size $seen] of $total scan flops"
}

# snake over rows, north to south: each item is {name x y}
proc snake { items row_height forward } {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr { -int(floor([lindex $item 2] / $row_height)) }] $item
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -real -index 1 [dict get $rows $row]]
    if { !$forward } {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set forward [expr { !$forward }]
  }
  return $order
}

# nearest flop next
proc nearest_path { flops x y } {
  set order {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      lassign [[lindex $flop 0] getLocation] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best 0]
    lappend order $inst
    lassign [$inst getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Links between flops of one clock leaf see almost no skew and need no hold cells, so each chain takes
# the flops of a leaf in one run. The leaves follow a snake over their centres, from the corner nearest the
# head, in rows a little taller than a leaf's span of about 5 um.
set row_height [expr { 32 * 270 }]
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set orders {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set groups [dict create]
  foreach inst [lindex $old_orders $chain] {
    dict lappend groups [leaf_net $inst] [list $inst {*}[$inst getLocation]]
  }
  set centres {}
  dict for { leaf members } $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    lappend centres [list $leaf [expr { $sum_x / double([llength $members]) }] [expr { $sum_y / double([llength $members]) }]]
  }

  set driver [lindex [drivers [lindex $heads $chain]] 0]
  if { [string match *dbBTerm $driver] } {
    set box [$driver getBBox]
    set head_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set head_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  } else {
    lassign [[$driver getInst] getLocation] head_x head_y
  }
  set path {}
  set best_distance inf
  foreach forward {1 0} {
    set snaked [snake $centres $row_height $forward]
    foreach candidate [list $snaked [lreverse $snaked]] {
      set distance [expr { abs([lindex $candidate 0 1] - $head_x) + abs([lindex $candidate 0 2] - $head_y) }]
      if { $distance < $best_distance } {
        set path $candidate
        set best_distance $distance
      }
    }
  }

  set order {}
  set x $head_x
  set y $head_y
  foreach centre $path {
    set members [nearest_path [dict get $groups [lindex $centre 0]] $x $y]
    lappend order {*}$members
    lassign [[lindex $members end] getLocation] x y
  }

  # no chain ends on the first stage of a synchronizer
  set last [llength $order]
  while { $last > 0 && [string match $sync_pattern [[lindex $order [expr { $last - 1 }]] getName]] } {
    incr last -1
  }
  if { $last == 0 } {
    utl::error FLW 977 "chain $chain holds only synchronizer stages"
  }
  if { $last < [llength $order] } {
    set moved [lindex $order [expr { $last - 1 }]]
    set order [concat [lreplace $order [expr { $last - 1 }] [expr { $last - 1 }]] [list $moved]]
  }
  lappend orders $order
}

# rewiring
set loose {}
set before {}
set after {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set order [lindex $orders $chain]
  lappend before [leaf_changes [lindex $old_orders $chain]]
  lappend after [leaf_changes $order]
  set pins [lmap inst $order { $inst findITerm SI }]
  lappend pins [lindex $tails $chain]
  set nets [concat [list [lindex $heads $chain]] [lmap inst $order { [$inst findITerm QN] getNet }]]
  foreach pin $pins net $nets {
    set old [$pin getNet]
    if { $old != $net } {
      $pin disconnect
      $pin connect $net
      lappend loose [$old getName]
    }
  }
}

# buffers and inverters left driving nothing
set removed 0
while { [llength $loose] > 0 } {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if { $net == "NULL" || [load_count $net] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [repeater_kind $inst] == "" } {
      utl::error FLW 979 "[$inst getName] is left driving nothing"
    }
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend loose [[$input getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# every scan pin driven once
for { set chain 0 } { $chain < $chains } { incr chain } {
  set pins [lmap inst [lindex $orders $chain] { $inst findITerm SI }]
  foreach pin [concat $pins [list [lindex $tails $chain]]] {
    set count [llength [drivers [$pin getNet]]]
    if { $count != 1 } {
      utl::error FLW 978 "chain $chain: net [[$pin getNet] getName] has $count drivers"
    }
  }
}

# chain record for the shift simulation
set core_chains 15
set record [open $::env(BACKEND_DIR)/scan_chains.json w]
puts $record "\["
set lines {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set order [lindex $orders $chain]
  set clock [expr { $chain < $core_chains ? "core" : "ring" }]
  set names [join [lmap inst $order { string cat "\"" [string map {\\ \\\\ \" \\\"} [$inst getName]] "\"" }] ", "]
  lappend lines "  \{\"chain\": $chain, \"clock\": \"$clock\", \"length\": [llength $order], \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"flops\": \[$names\]\}"
  puts "scan order chain $chain $clock [llength $order] flops, leaf changes [lindex $before $chain] before, [lindex $after $chain] after"
}
puts $record [join $lines ",\n"]
puts $record "\]"
close $record
puts "scan order: leaf changes [tcl::mathop::+ {*}$before] before, [tcl::mathop::+ {*}$after] after, $removed buffers and inverters removed"

estimate_parasitics -placement
