CHECKS_DIR ?= build/checks
PLACE_DIR ?= build/place
ROUTE_DIR ?= build/route
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7

# the final layout by default; a placed or tree-only one can be named on the command line
CHECK_DEF ?= $(ROUTE_DIR)/novara_rpl.def
CHECK_NETLIST ?= $(ROUTE_DIR)/novara_rpl.v
SCAN_CHAINS ?= $(CTS_DIR)/scan_chains.json
SKEW_DEF ?= $(CHECK_DEF)
SKEW_SDC ?= constraints/func.sdc
SIGNOFF_OUT ?= build/signoff_full

CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeram7_128x64.lef $(CHECK_PLATFORM)/lef/fakeram7_256x32.lef
CHECK_SRAM_LIBS = $(CHECK_PLATFORM)/lib/NLDM/fakeram7_128x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeram7_256x32.lib
check_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))

# a missing input fails the check
check_inputs = @for file in $(1); do [ -f $$file ] || { echo "FAIL $$file is missing"; exit 1; }; done

# utilization and threshold mix
# the outline rule is judged on the floorplan with the scan flops in, before placement adds buffers
UTIL_DEF ?= build/floorplan/novara_rpl_scan_swap.def

check-util:
	$(call check_inputs,$(UTIL_DEF))
	python3 scripts/check_util.py --floorplan --def $(UTIL_DEF) --lef $(CHECK_LEFS)

check-util-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_util.py --def tests/cases/check_util_bad.def --lef $(CHECK_LEFS) > $(CHECKS_DIR)/util_bad.txt
	cat $(CHECKS_DIR)/util_bad.txt
	grep -q "^FAIL utilization" $(CHECKS_DIR)/util_bad.txt

# standard-cell area by class, at the floorplan with scan and on the final layout
area:
	$(call check_inputs,$(UTIL_DEF) $(CHECK_DEF))
	python3 scripts/area_classes.py --def $(UTIL_DEF) --lef $(CHECK_LEFS)
	python3 scripts/area_classes.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-slvt:
	$(call check_inputs,$(CHECK_DEF))
	python3 scripts/check_slvt.py --def $(CHECK_DEF) --lef $(CHECK_LEFS)

check-slvt-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_slvt.py --def tests/cases/check_slvt_bad.def --lef $(CHECK_LEFS) > $(CHECKS_DIR)/slvt_bad.txt
	cat $(CHECKS_DIR)/slvt_bad.txt
	grep -q "^FAIL SLVT" $(CHECKS_DIR)/slvt_bad.txt

# GDS dates
CHECK_GDS ?= $(ROUTE_DIR)/novara_rpl.gds

check-gds:
	$(call check_inputs,$(CHECK_GDS))
	python3 flow/gds_dates.py --check $(CHECK_GDS)

# the flow's own merge, which keeps the time it ran
check-gds-bad:
	$(call check_inputs,$(ROUTE_RESULTS)/6_1_merged.gds)
	mkdir -p $(CHECKS_DIR)
	! python3 flow/gds_dates.py --check $(ROUTE_RESULTS)/6_1_merged.gds > $(CHECKS_DIR)/gds_bad.txt
	cat $(CHECKS_DIR)/gds_bad.txt
	grep -q "^FAIL .* dated other than" $(CHECKS_DIR)/gds_bad.txt

# clock tree at the slow and fast corners, one session each
skew_run = SKEW_CORNER=$(1) SKEW_DEF=$(abspath $(2)) SKEW_SDC=$(abspath $(3)) \
  SKEW_REPORT=$(abspath $(CHECKS_DIR))/skew/$(4)$(1).txt PLATFORM_DIR=$(CHECK_PLATFORM) \
  SKEW_LEFS="$(CHECK_LEFS)" SKEW_LIBS="$(call check_libs,$(1)) $(CHECK_SRAM_LIBS)" \
  openroad -exit -no_init scripts/check_skew.tcl > $(CHECKS_DIR)/skew/$(4)$(1).log 2>&1

check-skew:
	$(call check_inputs,$(SKEW_DEF) $(SKEW_SDC))
	mkdir -p $(CHECKS_DIR)/skew
	rm -f $(CHECKS_DIR)/skew/SS.txt $(CHECKS_DIR)/skew/FF.txt
	$(call skew_run,SS,$(SKEW_DEF),$(SKEW_SDC)) & slow=$$!; \
	$(call skew_run,FF,$(SKEW_DEF),$(SKEW_SDC)) & fast=$$!; \
	wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
	for corner in SS FF; do \
	  cat $(CHECKS_DIR)/skew/$$corner.txt 2>/dev/null || { echo "FAIL no report at $$corner"; tail -5 $(CHECKS_DIR)/skew/$$corner.log; }; \
	done; \
	[ $$slow_status -eq 0 ] && [ $$fast_status -eq 0 ] && \
	  grep -q "^PASS" $(CHECKS_DIR)/skew/SS.txt && grep -q "^PASS" $(CHECKS_DIR)/skew/FF.txt

check-skew-bad:
	mkdir -p $(CHECKS_DIR)/skew
	! $(call skew_run,SS,tests/cases/check_skew_bad.def,tests/cases/check_skew_bad.sdc,bad_)
	cat $(CHECKS_DIR)/skew/bad_SS.txt
	grep -q "^FAIL core_clk skew" $(CHECKS_DIR)/skew/bad_SS.txt

# static drop of each rail at 1.25 times virus power, from a sign-off run
check-ir:
	python3 scripts/check_ir.py --out $(SIGNOFF_OUT)

# one picture per rail from the same solution, on the layout that the run judged
PYTHON_EXE ?= python3
IR_MAP_DEF ?= $(CHECK_DEF)
IR_MAP_DIR ?= doc/images
IR_MAP_PHASE ?= VDD bump at the centre

ir-maps:
	$(call check_inputs,$(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(IR_MAP_DEF))
	mkdir -p $(IR_MAP_DIR)
	for rail in VDD VSS; do \
	  $(PYTHON_EXE) flow/ir_map.py --out $(SIGNOFF_OUT) --def $(IR_MAP_DEF) --rail $$rail \
	    --png $(IR_MAP_DIR)/ir_virus_$$(echo $$rail | tr A-Z a-z).png --title "$(IR_MAP_DEF), $(IR_MAP_PHASE)" || exit 1; \
	done

# The other bump phase, VSS at the centre, judged by the same check. The run solves both rails after its own
# power run, and at two jobs it took about 15 minutes and up to 14 GB.
IR_PHASE_DIR ?= build/ir_phase
IR_PHASE_OUT ?= build/signoff_ir_vss_centre
IR_PHASE_CONFIG ?= signoff/novara_rpl_vss_centre.toml

ir-phase:
	$(call check_inputs,$(BUMP_DEF))
	mkdir -p $(IR_PHASE_DIR)
	python3 flow/bumps.py --def $(BUMP_DEF) --centre VSS --out $(IR_PHASE_DIR)/power_sources_vss_centre.toml
	signoff run $(IR_PHASE_CONFIG) -D layout=$(patsubst %/,%,$(dir $(BUMP_DEF))) \
	  --only ir --out $(IR_PHASE_OUT) -j 1
	python3 scripts/check_ir.py --out $(IR_PHASE_OUT)
	$(MAKE) --no-print-directory ir-maps SIGNOFF_OUT=$(IR_PHASE_OUT) IR_MAP_DEF=$(BUMP_DEF) \
	  IR_MAP_DIR=$(IR_PHASE_DIR) IR_MAP_PHASE="VSS bump at the centre"

check-ir-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_ir.py --out tests/cases/check_ir_bad > $(CHECKS_DIR)/ir_bad.txt
	cat $(CHECKS_DIR)/ir_bad.txt
	grep -q "^FAIL VDD" $(CHECKS_DIR)/ir_bad.txt

# gate-level simulation with cell models made from the kit's Liberty
# The Liberty has no function for the clock gate, so the project's own model stands in for it.
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
GATE_MODELS = $(CELL_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv
SRAM_MODELS = tb/models/fakeram7_128x64.sv tb/models/fakeram7_256x32.sv
BAD_SRAM_MODELS = tests/cases/bist_sim_bad_fakeram7_128x64.sv tests/cases/bist_sim_bad_fakeram7_256x32.sv

$(CELL_MODELS):
	mkdir -p $(dir $@)
	yosys -q -l $(CHECKS_DIR)/cells/yosys.log \
	  -p "$(foreach lib,$(call check_libs,SS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# a run passes only with exit 0 and its pass line: $(1) log, $(2) pass line
sim_verdict = tail -n 20 $(1); grep -q "^$(2)" $(1)

scan-sim: $(CELL_MODELS)
	$(call check_inputs,$(CHECK_NETLIST) $(SCAN_CHAINS))
	mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --lengths $(CHECKS_DIR)/scan/lengths.txt
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(CHECK_NETLIST) --order \
	  > $(CHECKS_DIR)/scan/order.txt || { cat $(CHECKS_DIR)/scan/order.txt; exit 1; }
	tail -n 1 $(CHECKS_DIR)/scan/order.txt
	$(SIM_GATE) --top tb_scan_shift +lengths=$(CHECKS_DIR)/scan/lengths.txt $(GATE_MODELS) $(SRAM_MODELS) \
	  $(CHECK_NETLIST) tests/scan/tb_scan_shift.sv > $(CHECKS_DIR)/scan/scan.log 2>&1 || \
	  { tail -n 20 $(CHECKS_DIR)/scan/scan.log; exit 1; }
	$(call sim_verdict,$(CHECKS_DIR)/scan/scan.log,SCAN PASS)

# one link of chain 7 cut halfway along, in a copy of the netlist; and two flops of chain 7 swapped in a copy
# of the record, which the trace of the netlist must find
scan-sim-bad: $(CELL_MODELS)
	$(call check_inputs,$(CHECK_NETLIST) $(SCAN_CHAINS))
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --swap 7 --swapped $(CHECKS_DIR)/scan_bad/swapped.json
	! python3 scripts/scan_chains.py --chains $(CHECKS_DIR)/scan_bad/swapped.json --netlist $(CHECK_NETLIST) --order \
	  > $(CHECKS_DIR)/scan_bad/order.txt
	grep "FAIL" $(CHECKS_DIR)/scan_bad/order.txt
	grep -q "^ORDER FAIL: 1 of 16" $(CHECKS_DIR)/scan_bad/order.txt
	python3 scripts/scan_chains.py --chains $(SCAN_CHAINS) --lengths $(CHECKS_DIR)/scan_bad/lengths.txt \
	  --netlist $(CHECK_NETLIST) --cut 7 --out $(CHECKS_DIR)/scan_bad/novara_rpl_cut.v
	! $(SIM_GATE) --top tb_scan_shift +lengths=$(CHECKS_DIR)/scan_bad/lengths.txt $(GATE_MODELS) $(SRAM_MODELS) \
	  $(CHECKS_DIR)/scan_bad/novara_rpl_cut.v tests/scan/tb_scan_shift.sv > $(CHECKS_DIR)/scan_bad/scan.log 2>&1
	grep "chain 7 \|^SCAN" $(CHECKS_DIR)/scan_bad/scan.log
	grep -q "^SCAN FAIL: 1 of 16" $(CHECKS_DIR)/scan_bad/scan.log

bist-sim: $(CELL_MODELS)
	$(call check_inputs,$(CHECK_NETLIST))
	mkdir -p $(CHECKS_DIR)/bist
	$(SIM_GATE) --top tb_bist_gate $(GATE_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) tests/bist_gate/tb_bist_gate.sv \
	  > $(CHECKS_DIR)/bist/bist.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/bist/bist.log; exit 1; }
	$(call sim_verdict,$(CHECKS_DIR)/bist/bist.log,BIST PASS)

# SRAM models whose writes only ever set bits
bist-sim-bad: $(CELL_MODELS)
	$(call check_inputs,$(CHECK_NETLIST))
	mkdir -p $(CHECKS_DIR)/bist_bad
	! $(SIM_GATE) --top tb_bist_gate $(GATE_MODELS) $(BAD_SRAM_MODELS) $(CHECK_NETLIST) tests/bist_gate/tb_bist_gate.sv \
	  > $(CHECKS_DIR)/bist_bad/bist.log 2>&1
	tail -n 4 $(CHECKS_DIR)/bist_bad/bist.log
	grep -q "BIST failed, macros 111111111111" $(CHECKS_DIR)/bist_bad/bist.log

# four-state run of the RTL from reset
X_RESET_MODELS = tb/models/fakeram7_128x64.sv tb/models/fakeram7_256x32.sv

# the final netlist, whose scan outputs the run leaves out (tests/x_reset)
x-reset: $(CELL_MODELS)
	$(call check_inputs,$(CHECK_NETLIST))
	mkdir -p $(CHECKS_DIR)/x_reset
	$(SIM_X_RESET) +stitched $(CELL_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv $(X_RESET_MODELS) $(CHECK_NETLIST) \
	  tests/x_reset/tb_x_reset.sv > $(CHECKS_DIR)/x_reset/x_reset.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/x_reset/x_reset.log; exit 1; }
	$(call sim_verdict,$(CHECKS_DIR)/x_reset/x_reset.log,X_RESET PASS)

# the same run with a clock gate model that never opens
x-reset-bad: $(CELL_MODELS)
	$(call check_inputs,$(CHECK_NETLIST))
	mkdir -p $(CHECKS_DIR)/x_reset_bad
	! $(SIM_X_RESET) +stitched $(CELL_MODELS) tests/cases/x_reset_bad_icg.sv $(X_RESET_MODELS) $(CHECK_NETLIST) \
	  tests/x_reset/tb_x_reset.sv > $(CHECKS_DIR)/x_reset_bad/x_reset.log 2>&1
	tail -n 2 $(CHECKS_DIR)/x_reset_bad/x_reset.log
	grep -q "^X_RESET FAIL" $(CHECKS_DIR)/x_reset_bad/x_reset.log

checks: check-util check-slvt check-skew check-ir scan-sim bist-sim x-reset

checks-bad: check-util-bad check-slvt-bad check-skew-bad check-ir-bad scan-sim-bad bist-sim-bad x-reset-bad

.PHONY: area check-util check-util-bad check-slvt check-slvt-bad check-gds check-gds-bad check-skew check-skew-bad \
  check-ir check-ir-bad ir-maps ir-phase scan-sim scan-sim-bad bist-sim bist-sim-bad x-reset x-reset-bad checks checks-bad
