set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 921 "port scan_en drives no net"
}

# flops to scan flops of the same drive and flavor
# Both have only QN, so the data sense stays as synthesized.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $name -> drive flavor] } {
    set twin [$db findMaster SDFHx${drive}${flavor}]
    if { $twin == "NULL" } {
      utl::error FLW 922 "no scan twin for $name"
    }
    # the twin has more pins, which swapMaster refuses, so the instance is made anew under its own name
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach { pin net } $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [$master isSequential] && ![$master isBlock] && ![string match SDFH* $name] && ![string match ICG* $name] } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 924 "[llength $plain] registers have no scan twin: [lrange $plain 0 4]"
}
puts "swapped $swapped flops to scan flops"
