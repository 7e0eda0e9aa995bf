source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# lookups
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 970 "no instance $name in the start database"
  }
  return $inst
}

proc pin_net { name pin } {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 971 "$name/$pin is not connected"
  }
  return [$iterm getNet]
}

# Registers of the frozen design whose pins the change reads. Combinational nets are taken at the cell that
# drives them, so each name below is the one that the start database gives it.
set ring_ack {u_ring_node.status_ack$_SDFF_PP0_}
set ring_reset {u_ring_reset.rst$_DFF_P_}
set core_request {u_ring_core.status_request$_SDFFE_PP0P_}
set core_ack {u_ring_core.u_status_ack_sync.data_out$_DFF_P_}
set flit_8 {u_ring_node.ring_out_flit\[8\]$_SDFF_PP0_}
set chain_next {u_ring_node.status_copy\[16\]$_SDFF_PP0_}

set existing [dict create \
  request_hit [pin_net _086758_ Y] \
  write [pin_net input1464 Y] \
  error_address [pin_net _086678_ Y] \
  ring_reset_n [pin_net $ring_reset QN] \
  copy_enable [pin_net {u_ring_node.u_copy_gate.u_cell} ENA] \
  ack_next [pin_net $ring_ack D] \
  ack_n [pin_net $ring_ack QN] \
  request_n [pin_net $core_request QN] \
  ack_synced_n [pin_net $core_ack QN] \
  id_read [pin_net _097924_ Y] \
  flit_8_old [pin_net $flit_8 D] \
  ring_clock [pin_net $ring_ack CLK] \
  scan_enable [pin_net $ring_ack SE] \
  chain_in [pin_net $chain_next SI]]
for { set bit 0 } { $bit < 5 } { incr bit } {
  dict set existing data_$bit [pin_net [lindex {input1424 input1435 input1446 input1457 input1466} $bit] Y]
  dict set existing error_n_$bit [pin_net "u_ring_core.errors\\\[$bit\\\]\$_SDFF_PP0_" QN]
}

# Each error register's next state is ~((QN & new_error_n) | reset), as AOI21 or as AO21 behind an inverter.
# Its A1, the register's own QN, takes the kept value instead.
set error_gates {}
for { set bit 0 } { $bit < 5 } { incr bit } {
  set flop [find_inst "u_ring_core.errors\\\[$bit\\\]\$_SDFF_PP0_"]
  set gate [[[[$flop findITerm D] getNet] getFirstOutput] getInst]
  if { [string match INV* [[$gate getMaster] getName]] } {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  if { ![regexp {^AOI?21x} [[$gate getMaster] getName]] ||
       [[$gate findITerm A1] getNet] != [dict get $existing error_n_$bit] } {
    utl::error FLW 972 "errors\[$bit\] is not fed by an AO21 or AOI21 of its own output"
  }
  lappend error_gates $gate
}

# The armed flop takes the core reset of the error register's gate and the clock leaf of the acknowledge
# synchronizer, which stands 20 um from its group. It joins chain 4, one of the chains a flop shorter than the
# others, at its nearest link whose flops hang on leaves of the same depth: the leaf nearest the group is two
# levels shallower, and a link between the matrix rows' gated clocks is later still, and each missed hold on the
# shift path by more than 20 ps.
set chain_4_next {u_slot_tracker.response_fill\[6\]$_DFF_P_}
dict set existing core_reset [[[lindex $error_gates 0] findITerm B] getNet]
dict set existing core_clock [pin_net $core_ack CLK]
dict set existing core_scan_enable [pin_net $chain_4_next SE]
dict set existing chain_4_in [pin_net $chain_4_next SI]

# Spare groups. Each bit takes two groups, one beside the ring node for its pending clear and one beside the
# error register for its mask, and the spare AOI21 and NOR2 of the first five carry the shared logic.
set pending_group {113 112 116 117 115}
set mask_group {105 104 95 106 94}

# gate, spare cell, its pins and where each goes; high and low are the group's own tie cells
set gates {}
proc gate { spare pins } {
  lappend ::gates [list $spare $pins]
}

# write to ERROR outside the ring reset, and the copy cycle
gate spare_116_aoi21 {A1 existing:request_hit A2 existing:write B low Y net:u_ring_node.clear_hit_n}
gate spare_115_aoi21 {A1 existing:error_address A2 existing:ring_reset_n B low Y net:u_ring_node.clear_live_n}
gate spare_116_nor2 {A net:u_ring_node.clear_hit_n B net:u_ring_node.clear_live_n Y net:u_ring_node.clear_write}
gate spare_113_aoi21 {A1 existing:ack_next A2 existing:ack_n B low Y net:u_ring_node.clear_copy_n}
gate spare_113_nor2 {A net:u_ring_node.clear_copy_n B low Y net:u_ring_node.clear_copy}

# The mask flops sit beside the error register, 30 um south of the ring clock's leaf. A spare buffer there
# drives their clocks, so that the leaf, which also clocks the ring's handshake flops, keeps its load.
gate spare_105_buf {A existing:ring_clock Y net:u_ring_node.clear_mask_clock}

# one bit of clear_pending and clear_mask
for { set bit 0 } { $bit < 5 } { incr bit } {
  set group [lindex $pending_group $bit]
  gate spare_${group}_nand2 "A net:u_ring_node.clear_write B existing:data_$bit Y net:u_ring_node.clear_data_n_$bit"
  gate spare_${group}_oai21 "A1 net:u_ring_node.clear_pending_n_$bit A2 existing:copy_enable \
    B net:u_ring_node.clear_data_n_$bit Y net:u_ring_node.clear_pending_next_$bit"
  gate spare_${group}_sdfh "D net:u_ring_node.clear_pending_next_$bit CLK existing:ring_clock SE existing:scan_enable \
    QN net:u_ring_node.clear_pending_n_$bit"
  gate spare_${group}_inv "A net:u_ring_node.clear_pending_n_$bit Y net:u_ring_node.clear_pending_$bit"

  set group [lindex $mask_group $bit]
  gate spare_${group}_nand2 "A net:u_ring_node.clear_copy B net:u_ring_node.clear_pending_$bit \
    Y net:u_ring_node.clear_mask_load_n_$bit"
  gate spare_${group}_oai21 "A1 net:u_ring_node.clear_mask_n_$bit A2 net:u_ring_node.clear_copy \
    B net:u_ring_node.clear_mask_load_n_$bit Y net:u_ring_node.clear_mask_next_$bit"
  gate spare_${group}_sdfh "D net:u_ring_node.clear_mask_next_$bit CLK net:u_ring_node.clear_mask_clock SE existing:scan_enable \
    QN net:u_ring_node.clear_mask_n_$bit"
}

# the core's clear cycle: request still up and the acknowledge seen
gate spare_112_nor2 {A existing:request_n B existing:ack_synced_n Y net:u_ring_core.clear_cycle}
gate spare_117_nor2 {A net:u_ring_core.clear_cycle B low Y net:u_ring_core.clear_cycle_n}

# clear_armed, set by the first clear cycle after a core reset, which itself clears nothing
gate spare_114_aoi21 {A1 net:u_ring_core.clear_armed_n A2 net:u_ring_core.clear_cycle_n B existing:core_reset
  Y net:u_ring_core.clear_armed_next}
gate spare_114_sdfh {D net:u_ring_core.clear_armed_next CLK existing:core_clock SE existing:core_scan_enable
  QN net:u_ring_core.clear_armed_n}
gate spare_114_nor2 {A net:u_ring_core.clear_cycle_n B net:u_ring_core.clear_armed_n Y net:u_ring_core.clear}
gate spare_114_inv {A net:u_ring_core.clear Y net:u_ring_core.clear_n}

# an error bit is kept unless it is cleared, and a new error still sets it
for { set bit 0 } { $bit < 5 } { incr bit } {
  set group [lindex $mask_group $bit]
  gate spare_${group}_nor2 "A net:u_ring_core.clear_n B net:u_ring_node.clear_mask_n_$bit Y net:u_ring_core.errors_cleared_$bit"
  gate spare_${group}_aoi21 "A1 existing:error_n_$bit A2 high B net:u_ring_core.errors_cleared_$bit \
    Y net:u_ring_core.errors_kept_$bit"
  gate spare_${group}_inv "A net:u_ring_core.errors_kept_$bit Y net:u_ring_core.errors_dropped_$bit"
}

# ID[8] is the revision bit, read as 1 through the group's tie cell
gate spare_117_aoi21 {A1 existing:id_read A2 high B low Y net:u_ring_node.revision_read_n}
gate spare_115_nor2 {A existing:flit_8_old B low Y net:u_ring_node.flit_8_old_n}
gate spare_112_aoi21 {A1 net:u_ring_node.flit_8_old_n A2 net:u_ring_node.revision_read_n B low Y net:u_ring_node.flit_8_next}

# chain 15 runs from status_ack through the new flops to status_copy[16], nearest first
set chain_order {116 117 106 105 95 94 104 112 113 115}

# every net whose pins change is routed again
set touched [dict create]
proc touch { net } {
  if { ![$net isSpecial] } {
    dict set ::touched [$net getName] $net
  }
}

# the spare cells' tie nets are held from the floorplan on, and let go only while a pin moves
proc connect { iterm net } {
  set old [$iterm getNet]
  foreach tie [list $old $net] {
    if { $tie != "NULL" && [regexp {^spare_\d+_(high|low)$} [$tie getName]] } {
      $tie setDoNotTouch 0
      lappend ::ties $tie
    }
  }
  if { $old != "NULL" } {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# the router's layers of the frozen flow
source $::env(FASTROUTE_TCL)
set ties {}
global_route -start_incremental

# connect the spares
set used {}
foreach record $gates {
  lassign $record spare pins
  set inst [find_inst $spare]
  if { ![$inst isDoNotTouch] || [lsearch $used $spare] >= 0 } {
    utl::error FLW 973 "$spare is not a free spare cell"
  }
  lappend used $spare
  regexp {^spare_(\d+)_} $spare -> group
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 974 "$spare has no pin $pin"
    }
    lassign [split $source :] kind name
    switch $kind {
      existing { set net [dict get $existing $name] }
      net { set net [new_net $name] }
      high - low {
        set net [[ord::get_db_block] findNet spare_${group}_$kind]
        set name [$net getName]
      }
    }
    if { [$iterm getNet] != $net } {
      connect $iterm $net
    }
  }
}

# rewire the frozen cells that read the new logic
for { set bit 0 } { $bit < 5 } { incr bit } {
  connect [[lindex $error_gates $bit] findITerm A1] [new_net u_ring_core.errors_dropped_$bit]
}
connect [[find_inst $flit_8] findITerm D] [new_net u_ring_node.flit_8_next]

# each flop's shift path is its own output net, as in the rest of the chain
set previous [dict get $existing chain_in]
foreach group $chain_order {
  set flop [find_inst spare_${group}_sdfh]
  connect [$flop findITerm SI] $previous
  set previous [[$flop findITerm QN] getNet]
}
connect [[find_inst $chain_next] findITerm SI] $previous
connect [[find_inst spare_114_sdfh] findITerm SI] [dict get $existing chain_4_in]
connect [[find_inst $chain_4_next] findITerm SI] [[[find_inst spare_114_sdfh] findITerm QN] getNet]

foreach tie $ties {
  $tie setDoNotTouch 1
}

# spare cells used, with the longest wire that each needs: for every net that a cell joins, the distance to
# the nearest other pin of that net
proc location { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
}

set listing [open $::env(BACKEND_DIR)/eco_cells.txt w]
puts $listing "instance cell x_um y_um longest_link_um nets"
foreach spare $used {
  set inst [find_inst $spare]
  lassign [location $inst] x y
  set longest 0
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [regexp {^spare_\d+_(high|low)$} [$net getName]] } {
      continue
    }
    lappend names [$net getName]
    set nearest {}
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lassign [location [$other getInst]] other_x other_y
        set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
        }
      }
    }
    if { $nearest ne "" && $nearest > $longest } {
      set longest $nearest
    }
  }
  puts $listing [format "%s %s %.3f %.3f %.1f %s" $spare [[$inst getMaster] getName] $x $y $longest [join $names ,]]
}
close $listing

# the new flops' place in chain 15, for the scan shift check
set listing [open $::env(BACKEND_DIR)/eco_chain.txt w]
puts $listing "15 $ring_ack [lmap group $chain_order { string cat spare_${group}_sdfh }]"
set chain_4_previous [[[[find_inst spare_114_sdfh] findITerm SI] getNet] getFirstOutput]
puts $listing "4 [[$chain_4_previous getInst] getName] spare_114_sdfh"
close $listing

foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $used] spare cells used, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
