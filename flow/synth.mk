SYNTH_DIR ?= build/synth

# the layout is built for the 950 MHz grade, and the 850 MHz part is signed off on the same database
FLOW_SDC ?= constraints/func_950.sdc
FLOW_SHIFT_SDC ?= constraints/shift_950.sdc
export FLOW_SDC
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# SLOTS is taken from the RTL unless given here, for a trial size
SLOTS ?=
export SLOTS

# a trial setting of the area study (area, free, merge or gates), with its own SYNTH_DIR
SYNTH_TRIAL ?=
export SYNTH_TRIAL

synth: $(SYNTH_DIR)/novara_rpl.v $(SYNTH_DIR)/novara_rpl.sdc sram-views

$(SYNTH_DIR)/novara_rpl.v: $(RTL_FILES) design.json $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/vt.txt

$(SYNTH_DIR)/novara_rpl.sdc: $(FLOW_SDC)
	mkdir -p $(SYNTH_DIR)
	cp $< $@

# cells and area per unit, with every module kept
UNITS_DIR := build/synth_units

synth-units: $(UNITS_DIR)/units.txt

$(UNITS_DIR)/units.txt: $(RTL_FILES) design.json $(FLOW_SDC) tools/synth_units.tcl
	mkdir -p $(UNITS_DIR)
	$(SYNTH_UNITS) $(UNITS_DIR) $(SYNTH_THREADS) $(RTL_FILES) > $(UNITS_DIR)/synth.log 2>&1 || { tail -30 $(UNITS_DIR)/synth.log; exit 1; }
	cat $@

# SRAM views without power groups, for sign-off
sram-views: $(SYNTH_DIR)/views/fakeram7_128x64.lib $(SYNTH_DIR)/views/fakeram7_256x32.lib

$(SYNTH_DIR)/views/%.lib: signoff/macros.py
	python3 signoff/macros.py --out $(SYNTH_DIR)/views

# equivalence of a netlist with the RTL, the synthesized one unless NETLIST is given
NETLIST ?= $(SYNTH_DIR)/novara_rpl.v

equivalence: $(NETLIST) $(SYNTH_DIR)/novara_rpl.v
	$(EQUIV) --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages --work $(SYNTH_DIR)/equivalence/$(basename $(notdir $(NETLIST)))

# one module of the RTL against the same module of an earlier commit, by default the picker against the first
# form of its round robin at age 15. The start register is encoded anew, so the two are compared from reset.
RELEASE_TOP ?= rpl_cancel_picker
RELEASE_COMMIT ?= 820967d
RELEASE_RESET ?= rst=1

equivalence-release:
	$(EQUIV_RELEASE) --top $(RELEASE_TOP) --commit $(RELEASE_COMMIT) $(if $(RELEASE_RESET),--reset $(RELEASE_RESET)) \
	  --work build/equivalence_release/$(RELEASE_TOP)

# the same proof must fail on a picker whose idle output is broken
RELEASE_BAD = build/equivalence_release/bad

equivalence-release-bad:
	mkdir -p $(RELEASE_BAD)
	sed 's/assign picks_idle = ~|pick_valid;/assign picks_idle = ~\&pick_valid;/' rtl/rpl_cancel_picker.sv > $(RELEASE_BAD)/rpl_cancel_picker.sv
	grep -q "picks_idle = ~&pick_valid" $(RELEASE_BAD)/rpl_cancel_picker.sv
	python3 -c "import json; d = json.load(open('design.json')); \
	  d['files'] = ['$(RELEASE_BAD)/rpl_cancel_picker.sv' if f == 'rtl/rpl_cancel_picker.sv' else f for f in d['files']]; \
	  json.dump(d, open('$(RELEASE_BAD)/design.json', 'w'))"
	! $(EQUIV_RELEASE) --top rpl_cancel_picker --commit $(RELEASE_COMMIT) $(if $(RELEASE_RESET),--reset $(RELEASE_RESET)) \
	  --design $(RELEASE_BAD)/design.json \
	  --work $(RELEASE_BAD)/work > $(RELEASE_BAD)/result.txt 2>&1
	tail -1 $(RELEASE_BAD)/result.txt
	grep -q "NOT equivalent (exit 1)" $(RELEASE_BAD)/result.txt

# bump feed points of the IR drop check, from the routed layout
BUMP_DEF ?= build/route/novara_rpl.def

bumps: $(BUMP_DEF) flow/bumps.py
	python3 flow/bumps.py --def $(BUMP_DEF) --out signoff/power_sources.toml

.PHONY: synth synth-units sram-views equivalence equivalence-release equivalence-release-bad bumps
