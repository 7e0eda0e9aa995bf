# synthesis
SYNTH_THREADS ?= 4
SYNTH = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040\|PROOF-001"
SYNTH_UNITS = gatesyn tools/synth_units.tcl

# equivalence
EQUIV_THREADS ?= 4
EQUIV = python3 tools/eqcheck.py --threads $(EQUIV_THREADS)
EQUIV_RELEASE = python3 tools/eqcheck_release.py --threads $(EQUIV_THREADS)

# place and route, as OPENROAD_EXE of the flow
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit -no_init
# after detailed routing, the clock tree is evened out by the router's own repair
export ROUTE_CLOCK_HOOK = $(CURDIR)/tools/route_clock_tree.tcl
# settings of the setup repair after the tree and on the routed database
export REPAIR_HOOK = $(CURDIR)/tools/repair_settings.tcl
export REPAIR_DONE_HOOK = $(CURDIR)/tools/repair_done.tcl

# simulation
SIM = poppy sim
SIM_VERILATE = poppy verilate
