set corner $::env(SKEW_CORNER)
set report_path $::env(SKEW_REPORT)
set skew_limit 30.0
set insertion_limit 450.0
set derate 0.05
set largest_leaf 100

set failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

# design at one corner
set_thread_count 2
foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# The tree is judged without the derates and the uncertainty, which the OCV figure and sign-off add.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set block [ord::get_db_block]
set routed [expr { [[[$block findBTerm clk] getNet] getWire] != "NULL" }]

# parasitics: extracted when routed, estimated from placement otherwise
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $report_path].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set lines [list "corner $corner, parasitics $parasitics"]

# clock drivers and sinks
proc clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_input { inst } {
  set name [[$inst getMaster] getName]
  if { [string match ICG* $name] } {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc net_driver { net } {
  set key [$net getName]
  if { ![dict exists $::drivers $key] } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    dict set ::drivers $key $driver
  }
  return [dict get $::drivers $key]
}
set drivers [dict create]

# instances from the port down to a clock pin, root first
proc clock_path { iterm } {
  set path {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set path [linsert $path 0 $driver]
    set input [clock_input $driver]
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# registers in the fan-in cone of a macro's inputs
proc launching_registers { macro } {
  set found {}
  set seen [dict create]
  set queue {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "clk" && [$iterm getNet] != "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
  for { set index 0 } { $index < [llength $queue] } { incr index } {
    set net [lindex $queue $index]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if { [regexp {^(SDF|DFF)} [$master getName]] } {
        lappend found $driver
      } elseif { ![$master isBlock] } {
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

proc latency { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# a built tree leaves no clock net with the whole domain on it
set sinks [dict create]
set leaf_fanout [dict create]
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      continue
    }
    set name [get_full_name $pin]
    set kind [expr { [string match fakeram* $master] ? "sram" : "register" }]
    dict lappend sinks $clock [list $name $kind]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set leaf_fanout [$net getName] [llength [$net getITerms]]
    }
  }
  if { ![dict exists $sinks $clock] } {
    fail "clock $clock reaches no register"
  }
}
set widest 0
dict for {net fanout} $leaf_fanout {
  if { $fanout > $widest } {
    set widest $fanout
    set widest_net $net
  }
}
if { $widest > $largest_leaf } {
  fail "no built clock tree: net $widest_net drives $widest pins"
}

# latency at every sink
# report_clock_skew also takes the clock gates' enable checks, whose capture pin sits high in the tree, so
# the tree is judged by the spread of the sinks' latencies and that report is only listed.
set skew_by_clock [dict create]
foreach check {setup hold} {
  set skew_file [file rootname $report_path]_$check.txt
  report_clock_skew -$check -digits 1 > $skew_file
  set handle [open $skew_file]
  set skew_text [read $handle]
  close $handle
  foreach line [split $skew_text "\n"] {
    regexp {^Clock (\S+)} $line -> clock
    if { [regexp "^\\s*(\[-0-9.\]+)\\s+$check skew" $line -> value] } {
      dict set skew_by_clock $clock $check $value
    }
  }
}
foreach clock {core_clk ring_clk} {
  if { ![dict exists $sinks $clock] } {
    continue
  }
  set latencies {}
  set sram_latencies {}
  set flop_latencies {}
  set sram_lines {}
  foreach entry [dict get $sinks $clock] {
    lassign $entry name kind
    set value [latency $name]
    if { ![string is double -strict $value] } {
      fail "no clock arrival at $name"
      continue
    }
    lappend latencies $value
    if { $kind == "sram" } {
      lappend sram_latencies $value
      lappend sram_lines [format "%s: SRAM %s at %.1f ps" $clock $name $value]
    } else {
      lappend flop_latencies $value
    }
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set spread [expr { $high - $low }]
  lappend lines [format "%s: %d sinks (%d SRAM), latency %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $latencies] [llength $sram_latencies] $low $high $spread]
  if { [llength $flop_latencies] > 0 } {
    lappend lines [format "%s: registers %.1f to %.1f ps, mean %.1f ps" $clock \
      [tcl::mathfunc::min {*}$flop_latencies] [tcl::mathfunc::max {*}$flop_latencies] \
      [expr { [tcl::mathop::+ {*}$flop_latencies] / double([llength $flop_latencies]) }]]
  }
  lappend lines {*}$sram_lines
  if { [llength $sram_latencies] > 0 } {
    lappend lines [format "%s: SRAM clock pins %.1f to %.1f ps" $clock \
      [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
  }
  foreach check {setup hold} {
    if { [dict exists $skew_by_clock $clock $check] } {
      lappend lines [format "%s: report_clock_skew -%s %.1f ps" $clock $check [dict get $skew_by_clock $clock $check]]
    }
  }
  if { $spread > $skew_limit } {
    fail [format "%s skew %.1f ps at %s, target %.0f ps" $clock $spread $corner $skew_limit]
  }
  if { $corner == "SS" } {
    if { $high > $insertion_limit } {
      fail [format "%s insertion %.1f ps, target %.0f ps" $clock $high $insertion_limit]
    }
  }
}

# OCV on the clock path of each SRAM below its branch point with the registers that launch its inputs
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  set sram_path [clock_path $clock_pin]
  set sram_latency [latency $name/clk]
  set launching [launching_registers $inst]
  if { [llength $launching] == 0 } {
    fail "no register launches the inputs of $name"
    continue
  }
  set worst_sram 0.0
  set worst_pair 0.0
  foreach cell $launching {
    set launch_path [clock_path [$cell findITerm CLK]]
    set shared 0
    while { $shared < [llength $sram_path] && $shared < [llength $launch_path] && \
            [lindex $sram_path $shared] == [lindex $launch_path $shared] } {
      incr shared
    }
    if { $shared == 0 } {
      set branch 0.0
    } else {
      set branch_inst [lindex $sram_path [expr { $shared - 1 }]]
      set branch [latency [$branch_inst getName]/[[[clock_output $branch_inst] getMTerm] getName]]
    }
    set launch_latency [latency [$cell getName]/CLK]
    set worst_sram [expr { max($worst_sram, $sram_latency - $branch) }]
    set worst_pair [expr { max($worst_pair, $sram_latency + $launch_latency - 2 * $branch) }]
  }
  lappend lines [format "%s: %d launching registers, unshared clock to the SRAM %.1f ps, OCV %.1f ps, %.1f ps with the launching branch" \
    $name [llength $launching] $worst_sram [expr { $derate * $worst_sram }] [expr { $derate * $worst_pair }]]
}

set handle [open $report_path w]
foreach line $lines {
  puts $line
  puts $handle $line
}
foreach message $failures {
  puts $handle "FAIL $message"
}
if { [llength $failures] == 0 } {
  puts $handle "PASS clock tree at $corner"
}
close $handle

if { [llength $failures] > 0 } {
  exit 1
}
puts "PASS clock tree at $corner"
