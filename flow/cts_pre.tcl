# clock wires are estimated on M5, where the tree's trunks run
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the clock net before the tree is built and are hung on the register tree after it.
# Left on, they get a macro tree of their own that is clocked well ahead of the flops, and hold repair pays for it.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 961 "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
puts "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
