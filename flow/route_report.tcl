# One corner and one mode a session, as sign-off times them, so that no corner's latency leaks into another's.
set corner $::env(REPORT_CORNER)
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set stage $::env(REPORT_STAGE)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)

# parasitics of the stage, then the constraints, which place the port budgets by the clock arrivals
proc stage_parasitics { kind } {
  switch $kind {
    placement {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      read_spef $::spef
    }
  }
}
switch $::env(REPORT_PARASITICS) {
  global_routing {
    read_guides $::env(REPORT_GUIDES)
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ::spef $::env(REPORT_DIR)/${stage}_${mode}_${corner}.spef
    write_spef $::spef
  }
}
stage_parasitics $::env(REPORT_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# loads set by the constraints count only once the parasitics are read again
stage_parasitics $::env(REPORT_PARASITICS)
if { [info exists ::spef] } {
  file delete $::spef
}

set digits 1
set wns [format %.1f [sta::worst_slack -max]]
set tns [format %.1f [sta::total_negative_slack -max]]
set hold [format %.1f [sta::worst_slack -min]]
set hold_tns [format %.1f [sta::total_negative_slack -min]]

# clock tree at this corner
set skew {}
set latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text { report_clock_skew -setup -clock $clock -digits $digits }
  if { [regexp {([-0-9.]+)\s+setup skew} $text -> value] } {
    lappend skew $name=$value
  }
  with_output_to_variable text { report_clock_latency -clock $clock -digits $digits }
  if { [regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> early late] } {
    lappend latency $name=$early..$late
  }
}

set line [format "%-6s %-6s %-5s setup %8s tns %10s hold %7s hold_tns %9s skew %s latency %s" \
  $stage $mode $corner $wns $tns $hold $hold_tns [join $skew ,] [join $latency ,]]
puts $line
set handle [open $::env(REPORT_DIR)/timing_${stage}_${mode}_${corner}.txt w]
puts $handle $line
close $handle

# worst paths, for the run records
set paths $::env(REPORT_DIR)/paths_${stage}_${mode}_${corner}.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits $digits > $paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits $digits >> $paths
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits $digits >> $paths
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits $digits >> $paths
report_clock_skew -setup -digits $digits >> $paths
report_clock_latency -digits $digits >> $paths
