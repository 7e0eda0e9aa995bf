# operating loads
# The model's load axis starts at each output's own wire and goes on with the driver's library points, so the
# load of the constraints falls between two points, where the delay is not linear. Every output table gets that
# load as a point of its own, at its value for the bare wire plus the change that the block shows, without derates.
proc port_figures {port} {
  set figures {}
  foreach quantity {arrival slew} {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set figures $quantity,$side,$edge [get_property $port ${quantity}_${side}_$edge]
      }
    }
  }
  return $figures
}

unset_timing_derate
set outputs [all_outputs]
foreach port $outputs {
  set name [get_full_name $port]
  set load($name) [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
  set loaded($name) [port_figures $port]
}
set_load 0 $outputs
set_load -wire_load 0 $outputs
foreach port $outputs {
  set name [get_full_name $port]
  dict for {key bare} [port_figures $port] {
    set value [dict get $loaded($name) $key]
    if {[string is double -strict $value] && [string is double -strict $bare]
        && abs($value) < 1e20 && abs($bare) < 1e20} {
      set change($name,$key) [expr {$value - $bare}]
    }
  }
}

proc trimmed {value digits} {
  set text [format %.${digits}f $value]
  if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
  return $text
}

set stream [open $model]
set lines [split [read $stream] "\n"]
close $stream

# templates
set template_last 0
set template_serial 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^  lu_table_template\((\w+)\) \{$} $line -> template]} {
    regexp {_(\d+)$} $template -> serial
    set template_serial [expr {max($template_serial, $serial)}]
    set fields [dict create]
    while {[set line [lindex $lines [incr index]]] ne "  \}"} {
      if {[regexp {^\s+(variable_\d) : (\w+);$} $line -> key value]
          || [regexp {^\s+(index_\d)\("([^"]*)"\);$} $line -> key value]} {
        dict set fields $key $value
      }
    }
    set templates($template) $fields
    set template_last $index
  }
}

# tables of the outputs
set body {}
set added {}
set pin ""
set output 0
set early 0
set table_start {^(\s+)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{$}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s+pin\("([^"]+)"\) \{$} $line -> pin]} {
    set output 0
    set own_load ""
  } elseif {[regexp {^\s+direction : output;$} $line]} {
    set output 1
  } elseif {[regexp {^\s+capacitance : ([\d.]+);$} $line -> capacitance]} {
    set own_load $capacitance
  } elseif {[regexp {^\s+timing\(\) \{$} $line]} {
    set early 0
  } elseif {[regexp {^\s+sdf_cond : } $line]} {
    set early 1
  }
  if {!$output || ![regexp $table_start $line -> indent kind template]} {
    lappend body $line
    continue
  }
  set fields $templates($template)
  set load_axis [lsearch -exact [dict values $fields] total_output_net_capacitance]
  set load_key [lindex [dict keys $fields] $load_axis]
  if {!($load_key eq "variable_2" || ($load_key eq "variable_1" && ![dict exists $fields variable_2]))} {
    error "$pin $kind: unexpected axes in $template"
  }
  set load_index [string map {variable index} $load_key]

  # values up to the closing line of the table
  set table [list $line]
  while {![string match {*);} [lindex $table end]]} {
    lappend table [lindex $lines [incr index]]
  }
  set quoted [regexp -all -inline {"[^"]*"} [join [lrange $table 1 end]]]
  set rows [lmap row $quoted { split [string trim $row \"] , }]
  set points [split [dict get $fields $load_index] ,]
  if {abs([lindex $points 0] - $own_load) > 1e-3} {
    error "$pin $kind: load axis starts at [lindex $points 0], not at the port's own $own_load fF"
  }
  if {$load($pin) < 1e-3} {
    lappend body {*}$table
    continue
  }

  set side [expr {$early ? "min" : "max"}]
  set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
  set quantity [expr {[string match cell_* $kind] ? "arrival" : "slew"}]
  if {![info exists change($pin,$quantity,$side,$edge)]} {
    error "$pin $kind: the block has no $side $edge $quantity at the port"
  }
  set operating [expr {$own_load + $load($pin)}]
  set shift $change($pin,$quantity,$side,$edge)
  set columns {}
  for {set column 0} {$column < [llength $points]} {incr column} {
    set point [lindex $points $column]
    if {abs($point - $operating) > 1e-3} {
      lappend columns [list $point [lmap row $rows { lindex $row $column }]]
    }
  }
  lappend columns [list [trimmed $operating 4] [lmap row $rows { trimmed [expr {[lindex $row 0] + $shift}] 2 }]]
  set columns [lsort -real -index 0 $columns]
  set values {}
  for {set row 0} {$row < [llength $rows]} {incr row} {
    lappend values \"[join [lmap column $columns { lindex $column 1 $row }] ,]\"
  }

  # a template for each new axis
  dict set fields $load_index [join [lmap column $columns { lindex $column 0 }] ,]
  if {[dict exists $added $fields]} {
    set template [dict get $added $fields]
  } else {
    set template template_[incr template_serial]
    dict set added $fields $template
  }
  lappend body "$indent$kind\($template\) \{" " values([join $values ",\\\n "]);"
}

# new templates after the others
set definitions {}
dict for {fields template} $added {
  lappend definitions "  lu_table_template($template) \{"
  foreach key [lsort [dict keys $fields]] {
    if {[string match variable_* $key]} { lappend definitions "    $key : [dict get $fields $key];" }
  }
  foreach key [lsort [dict keys $fields]] {
    if {[string match index_* $key]} { lappend definitions "    $key\(\"[dict get $fields $key]\"\);" }
  }
  lappend definitions "  \}"
}
set body [linsert $body [expr {$template_last + 1}] {*}$definitions]
set stream [open $model w]
puts -nonewline $stream [join $body "\n"]
close $stream
puts "operating loads: [dict size $added] new templates"
