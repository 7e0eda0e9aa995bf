ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/bench_pick.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# release 1.2 sources: the released RTL and testbench with the change patches applied, in a copy
$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sha256sum $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied.txt

# synthesis of the changed RTL, the reference that the changed layout is proved against
eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-src eco-synth

# the change on release 1.1's routed database: spare cells joined, touched nets routed again, nothing moved
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_ORFS = $(BACKEND_ORFS) WORK_HOME=$(abspath $(ECO_ROUTE_DIR))/orfs BACKEND_DIR=$(abspath $(ECO_ROUTE_DIR))
ECO_RESULTS = $(ECO_ROUTE_DIR)/orfs/results/asap7/novara_rpl/base

$(ECO_ROUTE_DIR)/novara_rpl.def: $(ROUTE_DIR)/novara_rpl.def flow/eco_function.tcl scripts/eco_chains.py
	rm -rf $(ECO_ROUTE_DIR)
	mkdir -p $(ECO_RESULTS)
	cp $(ROUTE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	$(FLOW_SDC_SOURCE) $(ECO_RESULTS)/6_0_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_ROUTE_DIR)/eco.log 2>&1 || \
	  { tail -40 $(ECO_ROUTE_DIR)/eco.log; exit 1; }
	grep "^eco\|DRT-0199\|ANT-000" $(ECO_ROUTE_DIR)/eco.log | tail -4
	$(FLOW_SDC_SOURCE) $(ECO_RESULTS)/6_1_fill.sdc
	$(FLOW_SDC_SOURCE) $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report > $(ECO_ROUTE_DIR)/finish.log 2>&1 || { tail -40 $(ECO_ROUTE_DIR)/finish.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.v $(ECO_ROUTE_DIR)/novara_rpl.v
	python3 scripts/eco_chains.py --chains $(PLACE_DIR)/scan_chains.json --insert $(ECO_ROUTE_DIR)/eco_chain.txt \
	  --out $(ECO_ROUTE_DIR)/scan_chains.json
	$(call stage_timing,$(ECO_ORFS),final,$(ECO_RESULTS)/6_final.odb,extracted,$(ECO_ROUTE_DIR))
	cp $(ECO_RESULTS)/6_final.def $@

eco-route: $(ECO_ROUTE_DIR)/novara_rpl.def

$(ECO_ROUTE_DIR)/novara_rpl.gds: $(ECO_ROUTE_DIR)/novara_rpl.def flow/gds_dates.py
	$(ECO_ORFS) do-gds > $(ECO_ROUTE_DIR)/gds.log 2>&1 || { tail -40 $(ECO_ROUTE_DIR)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@.partial
	python3 flow/gds_dates.py $@.partial
	mv $@.partial $@

eco-gds: $(ECO_ROUTE_DIR)/novara_rpl.gds

.PHONY: eco-route eco-gds

# the changed layout's netlist against the changed RTL. The netlist comes from release 1.1's synthesis and the
# change, so the proof is guided by both syntheses' stages, and the eleven spare flops of the change are named
# after the registers that they hold.
ECO_EQUIV = $(EQUIV) --design eco/design.json --stages $(ECO_DIR)/synth/stages --stages $(SYNTH_DIR)/stages --spare-flops

eco-equivalence: eco-src
	$(ECO_EQUIV) --netlist $(ECO_ROUTE_DIR)/novara_rpl.v --work $(ECO_DIR)/equivalence

# the same proof must find a difference (exit 1) where the revision gate's tie inputs are swapped, so that
# ID[8] reads 1 for every flit
ECO_EQUIV_BAD := $(ECO_DIR)/equivalence_bad
eco-equivalence-bad: eco-src
	python3 scripts/netlist_swap.py $(ECO_ROUTE_DIR)/novara_rpl.v $(ECO_EQUIV_BAD)/novara_rpl.v \
	  spare_117_aoi21:A2 spare_117_aoi21:B
	$(ECO_EQUIV) --netlist $(ECO_EQUIV_BAD)/novara_rpl.v --work $(ECO_EQUIV_BAD)/work > $(ECO_EQUIV_BAD)/run.log 2>&1; \
	status=$$?; tail -3 $(ECO_EQUIV_BAD)/run.log; \
	if [ $$status -eq 1 ] && grep -q "against the RTL: NOT equivalent (exit 1)" $(ECO_EQUIV_BAD)/run.log; then \
	  echo "eco-equivalence-bad: the stuck revision gate was found"; \
	else echo "eco-equivalence-bad: exit $$status, where a difference was due"; exit 1; fi

.PHONY: eco-equivalence eco-equivalence-bad

# hand-off views of release 1.2, made by the view rules of the frozen flow on the changed database
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEW_MAKE = $(MAKE) --no-print-directory -o $(ECO_ROUTE_DIR)/novara_rpl.def -o $(ECO_ROUTE_DIR)/novara_rpl.gds \
  ROUTE_DIR=$(ECO_ROUTE_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_OPERATING_LOADS=1
ECO_VIEW_FILES := $(filter-out %/novara_rpl_spares.txt,$(subst $(VIEWS_DIR)/,$(ECO_VIEWS_DIR)/,$(VIEW_FILES)))

eco-views: $(ECO_ROUTE_DIR)/novara_rpl.gds scripts/eco_spares.py
	$(ECO_VIEW_MAKE) $(ECO_VIEW_FILES)
	python3 scripts/eco_spares.py --spares $(FLOORPLAN_DIR)/spare_cells.txt --used $(ECO_ROUTE_DIR)/eco_cells.txt \
	  --release 1.2 > $(ECO_VIEWS_DIR)/novara_rpl_spares.txt

eco-view-check: eco-views
	$(ECO_VIEW_MAKE) view-check

# release 1.2 is the hand-off in views/, and release 1.1's views stay in views/1.1
ECO_HANDOFF_DIR := views

eco-handoff: eco-views
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(HANDOFF_NAMES)) $(ECO_HANDOFF_DIR)/

# the project's own checks on the changed layout
ECO_SIGNOFF_OUT ?= $(ECO_DIR)/signoff
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_DIR)/checks CHECK_DEF=$(ECO_ROUTE_DIR)/novara_rpl.def \
  CHECK_NETLIST=$(ECO_ROUTE_DIR)/novara_rpl.v SCAN_CHAINS=$(ECO_ROUTE_DIR)/scan_chains.json SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_CHECKS := check-ir check-skew check-slvt check-util scan-sim bist-sim eco-x-reset

# the four-state reset run on the changed netlist, whose scan outputs are left out (tests/x_reset)
eco-x-reset:
	$(MAKE) --no-print-directory $(CELL_MODELS) CHECKS_DIR=$(ECO_DIR)/checks
	mkdir -p $(ECO_DIR)/checks/x_reset
	$(SIM_X_RESET) +stitched $(ECO_DIR)/checks/cells/asap7_cells.v tb/models/ICGx1_ASAP7_75t_R.sv $(X_RESET_MODELS) \
	  $(ECO_ROUTE_DIR)/novara_rpl.v tests/x_reset/tb_x_reset.sv > $(ECO_DIR)/checks/x_reset/x_reset.log 2>&1 || \
	  { tail -n 20 $(ECO_DIR)/checks/x_reset/x_reset.log; exit 1; }
	$(call sim_verdict,$(ECO_DIR)/checks/x_reset/x_reset.log,X_RESET PASS)

# the same run with a clock gate model that never opens
eco-x-reset-bad:
	$(MAKE) --no-print-directory $(CELL_MODELS) CHECKS_DIR=$(ECO_DIR)/checks
	mkdir -p $(ECO_DIR)/checks/x_reset_bad
	! $(SIM_X_RESET) +stitched $(ECO_DIR)/checks/cells/asap7_cells.v tests/cases/x_reset_bad_icg.sv $(X_RESET_MODELS) \
	  $(ECO_ROUTE_DIR)/novara_rpl.v tests/x_reset/tb_x_reset.sv > $(ECO_DIR)/checks/x_reset_bad/x_reset.log 2>&1
	tail -n 2 $(ECO_DIR)/checks/x_reset_bad/x_reset.log
	grep -q "^X_RESET FAIL" $(ECO_DIR)/checks/x_reset_bad/x_reset.log

eco-checks:
	status=0; for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { status=1; echo "FAIL $$check"; }; \
	done; exit $$status

.PHONY: eco-views eco-view-check eco-handoff eco-x-reset eco-x-reset-bad eco-checks

# the changed RTL's testbench runs, as CI runs them
eco-bench: eco-src
	signoff run signoff/novara_rpl_eco.toml --only lock,design,bench --out $(ECO_DIR)/bench -j $(SIGNOFF_JOBS)

.PHONY: eco-bench

# Sign-off of release 1.2 from a clean checkout: release 1.1's layout and views, the change on its database
# and the new views, then the sign-off command on both configurations and the project's own checks on the
# changed layout, the other bump phase among them. The runs follow one another, since each takes most of the
# machine's memory, and a failed one still leaves the others to run. SIGNOFF_BASE=0 leaves release 1.1's
# configuration out, for a run of the change alone.
SIGNOFF_BASE ?= 1

signoff: $(ROUTE_DIR)/novara_rpl.gds $(VIEW_FILES) $(SYNTH_DIR)/views/fakeram7_128x64.lib $(SYNTH_DIR)/views/fakeram7_256x32.lib
	$(MAKE) --no-print-directory eco-synth eco-views
	status=0; \
	if [ "$(SIGNOFF_BASE)" = 1 ]; then \
	  signoff run signoff/novara_rpl.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	fi; \
	signoff run signoff/novara_rpl_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory ir-phase BUMP_DEF=$(ECO_ROUTE_DIR)/novara_rpl.def IR_PHASE_CONFIG=signoff/novara_rpl_eco_vss_centre.toml \
	  IR_PHASE_OUT=$(ECO_DIR)/signoff_ir_vss_centre || { status=1; echo "FAIL ir-phase"; }; \
	exit $$status

.PHONY: signoff
