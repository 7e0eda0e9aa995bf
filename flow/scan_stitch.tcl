set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set core_chains 15

# clock of each scan flop, by the clock on its port
set domains [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domains [[sta::sta_to_db_inst $cell] getName] [get_full_name $source]
    }
  }
}

set core_flops {}
set ring_chain {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] $x $y]
  if { ![dict exists $domains [$inst getName]] } {
    utl::error FLW 951 "scan flop [$inst getName] has no clock"
  }
  switch [dict get $domains [$inst getName]] {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_chain $entry }
    default { utl::error FLW 954 "scan flop [$inst getName] is clocked from [dict get $domains [$inst getName]]" }
  }
}
if { [llength $ring_chain] == 0 || [llength $core_flops] < $core_chains } {
  utl::error FLW 955 "[llength $core_flops] core and [llength $ring_chain] ring scan flops"
}

# snake through a set of flops in rows of a few cell heights, north to south
proc snake { flops } {
  set row_height [expr { 8 * 270 }]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr { -int([lindex $flop 2] / $row_height) }] $flop
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if { !$forward } {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set forward [expr { !$forward }]
  }
  return $order
}

# lengths within one flop of each other
set total [llength $core_flops]
set lengths {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  lappend lengths [expr { $total / $core_chains + ($chain < $total % $core_chains ? 1 : 0) }]
}

# five bands north to south, three chains across each
set by_y [lsort -integer -decreasing -index 2 $core_flops]
set orders {}
set first 0
for { set band 0 } { $band < 5 } { incr band } {
  set band_lengths [lrange $lengths [expr { 3 * $band }] [expr { 3 * $band + 2 }]]
  set size [tcl::mathop::+ {*}$band_lengths]
  set by_x [lsort -integer -index 1 [lrange $by_y $first [expr { $first + $size - 1 }]]]
  set start 0
  foreach length $band_lengths {
    lappend orders [snake [lrange $by_x $start [expr { $start + $length - 1 }]]]
    incr start $length
  }
  incr first $size
}
lappend orders [snake $ring_chain]

# no chain ends on the first stage of a synchronizer
set sync_pattern $::env(SCAN_SYNC_PATTERN)
for { set chain 0 } { $chain < $chains } { incr chain } {
  set order [lindex $orders $chain]
  set last [llength $order]
  while { $last > 0 && [string match $sync_pattern [lindex $order [expr { $last - 1 }] 0]] } {
    incr last -1
  }
  if { $last == 0 } {
    utl::error FLW 952 "chain $chain holds only synchronizer stages"
  }
  if { $last < [llength $order] } {
    set moved [lindex $order [expr { $last - 1 }]]
    set order [concat [lreplace $order [expr { $last - 1 }] [expr { $last - 1 }]] [list $moved]]
    lset orders $chain $order
  }
}

# output net of a flop, made if the flop drives nothing yet
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] scan_net_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster $::env(HOLD_BUF_CELL)]
foreach mterm [$buffer_master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set buffer_[string tolower [$mterm getIoType]] [$mterm getName]
  }
}
set report {}
set leftovers {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set order [lindex $orders $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    utl::error FLW 953 "no scan port pair for chain $chain"
  }

  # scan input
  set net [$in_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach entry $order {
    set inst [$block findInst [lindex $entry 0]]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # scan output: the port leaves its tie-off, which the netlist may share among ports, for a net of its own
  set port_net [$out_port getNet]
  if { $port_net != "NULL" } {
    $out_port disconnect
    lappend leftovers [$port_net getName]
  }
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  $out_port connect $port_net
  set last [$block findInst [lindex $order end 0]]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  set clock [expr { $chain < $core_chains ? "core" : "ring" }]
  lappend report [list $chain $clock [llength $order] [lindex $order 0 0] [lindex $order end 0] \
    [lmap entry $order { lindex $entry 0 }]]
}

# the tie-offs and buffers that drove only scan outputs
while { [llength $leftovers] > 0 } {
  set net [$block findNet [lindex $leftovers 0]]
  set leftovers [lrange $leftovers 1 end]
  if { $net == "NULL" } {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend leftovers [[$input getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# chain record for the shift simulation
set record [open $::env(PLACE_DIR)/scan_chains.json w]
puts $record "\["
set lines {}
foreach chain $report {
  lassign $chain index clock length first last flops
  set names [join [lmap name $flops { string cat "\"" [string map {\\ \\\\ \" \\\"} $name] "\"" }] ", "]
  lappend lines "  \{\"chain\": $index, \"clock\": \"$clock\", \"length\": $length, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"flops\": \[$names\]\}"
  puts "chain $index $clock $length flops, $first to $last"
}
puts $record [join $lines ",\n"]
puts $record "\]"
close $record
