# clock wires are estimated on M5, where the tree's trunks run
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on the clock net, so the tree builder balances them with the registers. Taps
# added after the tree sat up to 30 ps from the registers' mean, because the tree's levels lie about 40 ps apart.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 961 "SRAM [$inst getName] has no clock net"
  }
}
