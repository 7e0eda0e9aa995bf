set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set sdc_dir [file dirname $::env(VIEW_OUT)]

foreach lib $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}

# block as the views were written from it, or the model in a wrapper with the same port names
if {$side eq "flat"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  read_liberty $::env(VIEW_DIR)/novara_rpl_$corner.lib
  read_verilog $::env(VIEW_WRAPPER)
  link_design novara_rpl_top
}

# Both sides get the constraints of the views with every port delay at 0 from the clock's source edge, so that
# each slack reads as a Liberty arc. The model keeps the derates that a top sets on every cell, since its
# clock-to-output arcs carry none of the block's own; the SRAM derates have no cell to go to.
set stream [open $::env(VIEW_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay \{\*\}} $line]} continue
  if {$side eq "model" && [regexp {^set_timing_derate .*get_lib_cells} $line]} continue
  lappend kept $line
}
set check_sdc $sdc_dir/check_${side}_$corner.sdc
set stream [open $check_sdc w]
puts $stream [join $kept "\n"]
close $stream

set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# the ring's ports and chain 15 run on the ring clock
proc port_clock {name} {
  if {[string match ring_* $name] || $name in {scan_in[15] scan_out[15]}} {
    return [get_clocks ring_clk]
  }
  return [get_clocks core_clk]
}

# first, middle and last bit of each port
set interfaces {
  wake    {iq_wake_valid iq_wake_index iq_wake_load iq_wake_vector}
  grant   {iq_load_grant}
  payload {iq_payload_valid iq_payload_index iq_payload_data}
  cancel  {iq_cancel_vector}
  pick    {iq_pick_valid iq_pick_index iq_entry_thread}
  reissue {iq_reissue_valid iq_reissue_thread iq_reissue_payload iq_reissue_ready}
  retry   {iq_reissue_retry}
  cache   {dc_resp_valid dc_resp_hit dc_resp_fill_id dc_fill_valid dc_fill_id}
  ring    {ring_in_valid ring_in_flit ring_out_valid ring_out_flit}
  scan    {scan_en scan_in scan_out}
}
set sample {}
foreach {interface names} $interfaces {
  foreach name $names {
    set bits {}
    foreach port [get_ports -quiet $name*] {
      set port_name [get_full_name $port]
      if {$port_name eq $name || [string match "$name\\\[*" $port_name]} { lappend bits $port_name }
    }
    set bits [lsort -dictionary -unique $bits]
    if {![llength $bits]} {
      lappend sample $interface $name absent
      continue
    }
    set last [expr {[llength $bits] - 1}]
    foreach index [lsort -unique -integer [list 0 [expr {$last / 2}] $last]] {
      lappend sample $interface [lindex $bits $index] [get_property [get_ports [lindex $bits $index]] direction]
    }
  }
}

foreach {interface name direction} $sample {
  if {$direction eq "input"} {
    set_input_delay 0 -clock [port_clock $name] [get_ports $name]
  } elseif {$direction eq "output"} {
    set_output_delay 0 -clock [port_clock $name] [get_ports $name]
  }
}
if {$side eq "flat"} {
  read_spef $::env(VIEW_DIR)/novara_rpl_$corner.spef
}

# slack from the source edge at 0: setup arc = period - slack, hold arc = -slack, clock to output = period - slack
# on the late side and slack on the early side
proc figure {slack scale offset} {
  if {$slack eq "" || [string match -nocase *inf* $slack] || abs($slack) > 1e20} { return "-" }
  format %.2f [expr {$offset + $scale * $slack}]
}

set stream [open $::env(VIEW_OUT) w]
puts $stream "# $side $corner"
foreach {interface name direction} $sample {
  if {$direction eq "absent"} {
    puts $stream "# $interface $name absent"
    continue
  }
  set port [get_ports $name]
  set period [get_property [port_clock $name] period]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  if {$direction eq "input"} {
    puts $stream "$interface $name setup [figure $late -1 $period]"
    puts $stream "$interface $name hold [figure $early -1 0]"
  } else {
    puts $stream "$interface $name out_max [figure $late -1 $period]"
    puts $stream "$interface $name out_min [figure $early 1 0]"
  }
}
close $stream
