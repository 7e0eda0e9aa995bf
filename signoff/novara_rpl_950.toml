# the 950 MHz grade, on the same routed database as the 850 MHz part
include = ["signoff/novara_rpl_950.limits.toml", "signoff/power_sources.toml"]
design = "designs/novara_rpl_950.json"

# the constraint audit times each of the 1,800 ports in turn, which took over an hour at the slow corner
patience = 6

# a run can be pointed at a copy of the layout with -D layout=FOLDER, so that the flow may go on meanwhile
[vars]
layout = "build/route"
netlist = "build/synth"

[files]
synth = "$netlist/novara_rpl.v"
def = "$layout/novara_rpl.def"
gds = "$layout/novara_rpl.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_950.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_950.sdc"]

# the kit ships one typical view of each SRAM, read here without its power groups so that only the stated macro power counts
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = { typical = "build/synth/views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib = { typical = "build/synth/views/fakeram7_256x32.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains after placement, and the RTL ties scan_out low until then"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both reset pins are asynchronous, and each enters its own domain only through a two-flop reset synchronizer (u_core_reset, u_ring_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.start_request*", "u_ring_node.status_ack*"]
reason = "ring to core handshake bits, each through a two-flop rpl_sync on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.start_ack*", "u_ring_core.status_request*"]
reason = "core to ring handshake bits, each through a two-flop rpl_sync on the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.status_word*"]
reason = "the core holds the status word while its request is up, and the ring node loads it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.clear_mask*"]
reason = "the ring node loads the clear mask only in the cycle in which it takes a status copy and raises status_ack, and holds it until the next copy, which waits for the core to drop its request; the core applies it only in the one cycle in which its synchronized status_ack is first seen with the request still up"

# the grade's own hand-off constraints; the LEF, Liberty and spare list are those of the 850 MHz configuration
[[rebuilt]]
built = "build/views/novara_rpl_func_950.sdc"
committed = "views/novara_rpl_func_950.sdc"

[[rebuilt]]
built = "build/views/novara_rpl_shift_950.sdc"
committed = "views/novara_rpl_shift_950.sdc"
