set_thread_count 4

# slow corner, all three Vt flavors, and the SRAM views that sign-off reads
foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
foreach lib [lsort [glob $::env(GRADE_SRAM_VIEWS)/fakeram7_*.lib]] {
  read_liberty $lib
}
read_verilog $::env(GRADE_NETLIST)
link_design novara_rpl

# parasitics first, since the constraints place the port budgets by the clock arrivals
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
set sdc $::env(GRADE_SDC)
read_sdc $sdc
set_propagated_clock [all_clocks]

# read again, so that the port loads of the constraints reach the parasitics
read_spef $::env(GRADE_SPEF)
set out $::env(GRADE_DIR)
set mode [file rootname [file tail $sdc]]
file mkdir $out

# failing setup endpoints, the worst path of each, with the cell at either end
proc pin_cell { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc clock_name { clock } {
  if { $clock eq "" || $clock eq "NULL" } {
    return -
  }
  return [get_name $clock]
}

set worst {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if { $slack >= 0 } {
    continue
  }
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  if { [dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack } {
    continue
  }
  set startpoint [get_property $path startpoint]
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  dict set worst $name [list $slack $launch $capture \
    $name [pin_cell $endpoint] [get_full_name $startpoint] [pin_cell $startpoint]]
}

set stream [open $out/endpoints_$mode.txt w]
puts $stream [format "%-9s %-8s %-8s %-60s %-20s %-60s %s" \
  slack launch capture endpoint end_cell startpoint start_cell]
foreach row [lsort -real -index 0 [dict values $worst]] {
  lassign $row slack launch capture endpoint end_cell startpoint start_cell
  puts $stream [format "%-9.1f %-8s %-8s %-60s %-20s %-60s %s" \
    $slack $launch $capture $endpoint $end_cell $startpoint $start_cell]
}
close $stream

# worst 30 endpoints in full, clock paths expanded
set fields {slew cap input_pins fanout}
set ranked [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
set last [get_property [lindex $ranked [expr { min(30, [llength $ranked]) - 1 }]] slack]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -slack_max [expr { $last + 0.001 }] -format full_clock_expanded -fields $fields -digits 1 > $out/paths_$mode.txt

# worst path of each port budget, of the SRAM pins, of the W1 matrix update and of the link walk
set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
set links [get_cells -filter "ref_name == fakeram7_256x32" *]
set payloads [get_cells -filter "ref_name == fakeram7_128x64" *]
# registered wakes, producer rows and passed wakes, where W1 starts
set wake_registers [get_cells {u_matrix.g_wake*.consumer_q* u_matrix.g_wake*.base_q* u_matrix.g_wake*.base_woken_q* \
  u_matrix.g_passed*.passed_q*}]
set focus [dict create \
  w1_cancel [list -from $wake_registers -to [get_cells u_matrix.g_group*.cancel_n*]] \
  w1_row_cancel [list -from [get_cells u_matrix.g_wake*.base_q*] -to [get_cells u_matrix.g_group*.cancel_n*]] \
  w1_pickable [list -from $wake_registers -to [get_cells u_matrix.g_group*.pickable_n*]] \
  w1_event [list -from $wake_registers -to [get_cells u_matrix.g_group*.event_n*]] \
  cancel_register [list -to [get_cells u_matrix.g_group*.cancel_n*]] \
  wake_in [list -from [get_ports iq_wake_*]] \
  payload_in [list -from [get_ports iq_payload_*]] \
  issue_in [list -from [get_ports {iq_entry_thread iq_reissue_ready iq_reissue_retry}]] \
  cancel_out [list -to [get_ports iq_cancel_*]] \
  reissue_out [list -to [get_ports iq_reissue_* -filter "direction == output"]] \
  pick_out [list -to [get_ports {iq_load_grant iq_pick_*}]] \
  cache_in [list -from [get_ports dc_*]] \
  sram_read [list -from [get_pins -of_objects $srams -filter "direction == output"]] \
  sram_write [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
  link_walk [list -from [get_pins -of_objects $links -filter "direction == output"] \
    -to [get_pins -of_objects $links -filter "direction == input"]] \
  link_to_payload [list -from [get_pins -of_objects $links -filter "direction == output"] \
    -to [get_pins -of_objects $payloads -filter "direction == input"]]]
set focus_file $out/focus_$mode.txt
file delete $focus_file
set focus_slack {}
dict for {name points} $focus {
  set paths [find_timing_paths -path_delay max {*}$points]
  if { [llength $paths] == 0 } {
    error "no path for $name"
  }
  lappend focus_slack $name [get_property [lindex $paths 0] slack]
  set stream [open $focus_file a]
  puts $stream "Focus: $name"
  close $stream
  report_checks -path_delay max {*}$points -format full_clock_expanded -fields $fields -digits 1 >> $focus_file
}

# summary
set lines [list "sdc $sdc" \
  "period [format %.1f [get_property [get_clocks core_clk] period]]" \
  "wns [format %.1f [sta::worst_slack -max]]" \
  "tns [format %.1f [sta::total_negative_slack -max]]" \
  "failing [dict size $worst]"]
foreach {name slack} $focus_slack {
  lappend lines "focus $name [format %.1f $slack]"
}
set stream [open $out/summary_$mode.txt w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
