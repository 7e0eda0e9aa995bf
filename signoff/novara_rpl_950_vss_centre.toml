# IR drop study with the bump array in the other phase, VSS at the centre; at the 950 MHz grade's virus power
# the sources are written by make ir-phase into the build folder, from the layout under study
include = ["signoff/novara_rpl_950.limits.toml", "build/ir_phase/power_sources_vss_centre.toml"]
design = "designs/novara_rpl_950.json"
patience = 6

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
