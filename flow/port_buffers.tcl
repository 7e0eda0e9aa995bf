# Input ports and their buffers.
# No input port drives logic of the block directly: each meets a buffer, an inverter or a register first,
# so that the top sees a small known load per pin. Setup repair may take such a buffer out
# (it removes buffers on its paths), so the stages that repair call this afterwards.

# the input ports whose net reaches logic other than buffers, inverters and registers; clock ports are
# left to the tree
proc bare_input_ports { } {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$bterm getName] in $clock_ports } {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        continue
      }
      set cell [get_lib_cells -quiet -of_objects [get_cells [[$iterm getInst] getName]]]
      if { $cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
        continue
      }
      set logic 1
    }
    if { !$logic } {
      continue
    }
    lappend bare $bterm
  }
  return $bare
}

# puts a buffer behind each bare input port, at the pin, and returns how many were added
proc buffer_bare_input_ports { buffer_cell } {
  set added 0
  foreach bterm [bare_input_ports] {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer_net
    puts "port buffer added behind [$bterm getName]"
    incr added
  }
  puts "port buffers added: $added"
  return $added
}
