CTS_DIR ?= build/cts
ROUTE_DIR ?= build/route
VIEWS_DIR ?= build/views
SIGNOFF_OUT ?= build/signoff_full
# a whole sign-off run of this layout took over 44 GB at 8 jobs, and about 35 GB at 4
SIGNOFF_FULL_JOBS ?= 4
BACKEND_CORES ?= 8
BACKEND_MODES := $(FLOW_SDC) $(FLOW_SHIFT_SDC)

# The platform bars every cell under unit drive, the delay cells HB1xp67 to HB4xp67 among them, and sets the
# list after the design's settings, so only the command line changes it. From the tree on the delay cells are
# allowed again: a hold path then takes one cell where it took two or three buffers, and most port hold cells
# land at the west edge, the most crowded part of the die.
BACKEND_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* FILLER*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* SDF* ICG*

# Extracted wires read setup about 20 ps worse than the global routes, so the repairs of the tree and of
# global routing keep that much in hand. The floorplan's own repair reads the same variable, so it is set here.
BACKEND_SETUP_MARGIN = 20

# Placement times the slow corner alone. From the tree on, every step repairs both corners.
# Each stage runs in a work folder of its own, seeded with the result of the stage before.
BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(PNR_EXE) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(BACKEND_CORES) CORNERS="slow fast" \
  DONT_USE_CELLS="$(BACKEND_DONT_USE)" SETUP_SLACK_MARGIN=$(BACKEND_SETUP_MARGIN) \
  FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) PLACE_DIR=$(abspath $(PLACE_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  BACKEND_SDC=$(abspath $(CTS_DIR))/flow.sdc
CTS_ORFS = $(BACKEND_ORFS) WORK_HOME=$(abspath $(CTS_DIR))/orfs BACKEND_DIR=$(abspath $(CTS_DIR))
ROUTE_ORFS = $(BACKEND_ORFS) WORK_HOME=$(abspath $(ROUTE_DIR))/orfs BACKEND_DIR=$(abspath $(ROUTE_DIR))
CTS_RESULTS = $(CTS_DIR)/orfs/results/asap7/novara_rpl/base
ROUTE_RESULTS = $(ROUTE_DIR)/orfs/results/asap7/novara_rpl/base
ROUTE_LOGS = $(ROUTE_DIR)/orfs/logs/asap7/novara_rpl/base

CTS_SCRIPTS := flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl flow/route_report.tcl flow/port_buffers.tcl \
  $(REPAIR_HOOK) $(REPAIR_DONE_HOOK)
ROUTE_SCRIPTS := flow/route_global.tcl flow/route_detail.tcl flow/route_fill.tcl $(ROUTE_CLOCK_HOOK)
ECO_SCRIPTS := flow/eco_fix.tcl flow/port_buffers.tcl $(REPAIR_HOOK)

# sign-off reads the picker's paths up to 15 ps better than the flow, but the clock trees of the matrix groups
# and of the picker differ by up to 70 ps between draws, so the last repair keeps setup and hold margins in hand
ECO_SETUP_MARGIN ?= 40
ECO_HOLD_MARGIN ?= 14

# timing of a stage: $(1) flow call, $(2) stage, $(3) database, $(4) parasitics, $(5) folder
# one session for each mode and corner, side by side
define stage_timing
	rm -f $(5)/timing_$(2)_*.txt
	pids=""; for sdc in $(BACKEND_MODES); do for corner in slow fast; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl NUM_CORES=2 \
	    RUN_LOG_NAME_STEM=report_$(2)_$$(basename $$sdc .sdc)_$$corner \
	    REPORT_STAGE=$(2) REPORT_ODB=$(abspath $(3)) REPORT_SDC=$(CURDIR)/$$sdc REPORT_CORNER=$$corner \
	    REPORT_PARASITICS=$(4) REPORT_DIR=$(abspath $(5)) REPORT_GUIDES=$(abspath $(ROUTE_RESULTS))/route.guide \
	    > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(5)/timing_$(2)_*.txt; [ $$failed -eq 0 ] && [ $$(ls $(5)/timing_$(2)_*.txt | wc -l) -eq 4 ]
endef

# The flow's constraints leave scan_en free, so that the chains' shift paths get hold repair with the rest.
# scan_en is static in each mode (0 in func, 1 in shift) and changes only while both clocks are stopped, so no
# path from it is timed, here or at sign-off.
$(CTS_DIR)/flow.sdc: $(LAYOUT_SDC)
	mkdir -p $(CTS_DIR)
	grep -v "^set_case_analysis" $< > $@
	echo "set_false_path -from [get_ports scan_en]" >> $@

# The flow writes each stage's constraints back without their derates, so every stage reads the flow's own file.
FLOW_SDC_SOURCE = printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath $(CTS_DIR))/flow.sdc >

# clock tree
$(CTS_DIR)/novara_rpl_cts.odb: $(PLACE_DIR)/checks.txt $(CTS_DIR)/flow.sdc $(CTS_SCRIPTS) flow/config.mk flow/backend.mk
	rm -rf $(CTS_DIR)/orfs $(CTS_DIR)/novara_rpl_* $(CTS_DIR)/*_cts_*.txt
	mkdir -p $(CTS_RESULTS)
	cp $(ORFS_RESULTS)/3_place.odb $(CTS_RESULTS)/3_place.odb
	cp $(CTS_DIR)/flow.sdc $(CTS_RESULTS)/3_place.sdc
	$(CTS_ORFS) do-cts > $(CTS_DIR)/cts.log 2>&1 || { tail -40 $(CTS_DIR)/cts.log; exit 1; }
	$(FLOW_SDC_SOURCE) $(CTS_RESULTS)/4_cts.sdc
	grep "SRAM\|/clk \|^before\|^after\|^wns\|^tns\|^worst" $(CTS_DIR)/cts.log
	$(call stage_timing,$(CTS_ORFS),cts,$@,placement,$(CTS_DIR))

cts: $(CTS_DIR)/novara_rpl_cts.odb

# global route, judged before any detailed routing
$(ROUTE_DIR)/novara_rpl_grt.odb: $(CTS_DIR)/novara_rpl_cts.odb $(ROUTE_SCRIPTS)
	rm -rf $(ROUTE_DIR)
	mkdir -p $(ROUTE_RESULTS)
	cp $(CTS_RESULTS)/4_cts.odb $(CTS_RESULTS)/4_cts.sdc $(ROUTE_RESULTS)/
	$(ROUTE_ORFS) do-5_1_grt > $(ROUTE_DIR)/grt.log 2>&1 || { tail -40 $(ROUTE_DIR)/grt.log; exit 1; }
	$(FLOW_SDC_SOURCE) $(ROUTE_RESULTS)/5_1_grt.sdc
	grep -A12 "Final congestion report" $(ROUTE_LOGS)/5_1_grt.log | head -13
	grep "GRT-9010\|GRT-9011" $(ROUTE_LOGS)/5_1_grt.log
	$(call stage_timing,$(ROUTE_ORFS),grt,$@,global_routing,$(ROUTE_DIR))

# detailed route and fill cells
$(ROUTE_DIR)/novara_rpl_route.odb: $(ROUTE_DIR)/novara_rpl_grt.odb
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(ROUTE_DIR)/route.log 2>&1 || \
	  { tail -40 $(ROUTE_DIR)/route.log; exit 1; }
	grep "violations\|antenna" $(ROUTE_DIR)/route.log | tail -6
	$(call stage_timing,$(ROUTE_ORFS),route,$(ROUTE_RESULTS)/5_route.odb,extracted,$(ROUTE_DIR))
	cp $(ROUTE_RESULTS)/5_route.odb $@

# last setup and hold misses, mended on the routed database
$(ROUTE_DIR)/novara_rpl_eco.odb: $(ROUTE_DIR)/novara_rpl_route.odb $(ECO_SCRIPTS) flow/backend.mk
	cp $(ROUTE_DIR)/novara_rpl_route.odb $(ROUTE_RESULTS)/5_route.odb
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > $(ROUTE_DIR)/eco.log 2>&1 || \
	  { tail -40 $(ROUTE_DIR)/eco.log; exit 1; }
	grep "^eco" $(ROUTE_DIR)/eco.log
	$(call stage_timing,$(ROUTE_ORFS),eco,$(ROUTE_RESULTS)/5_route.odb,extracted,$(ROUTE_DIR))
	cp $(ROUTE_RESULTS)/5_route.odb $@

# final database, DEF, netlist and report
$(ROUTE_DIR)/novara_rpl.def: $(ROUTE_DIR)/novara_rpl_eco.odb
	$(ROUTE_ORFS) do-finish > $(ROUTE_DIR)/finish.log 2>&1 || { tail -40 $(ROUTE_DIR)/finish.log; exit 1; }
	cp $(ROUTE_RESULTS)/6_final.v $(ROUTE_DIR)/novara_rpl.v
	$(call stage_timing,$(ROUTE_ORFS),final,$(ROUTE_RESULTS)/6_final.odb,extracted,$(ROUTE_DIR))
	cp $(ROUTE_RESULTS)/6_final.def $@

route: $(ROUTE_DIR)/novara_rpl.def

# the flow's KLayout merge
# The library and structure dates are set to one fixed value because the merge writes the time it ran there,
# and a rebuild of the same DEF must give the same bytes.
$(ROUTE_DIR)/novara_rpl.gds: $(ROUTE_DIR)/novara_rpl.def flow/gds_dates.py
	$(ROUTE_ORFS) do-gds > $(ROUTE_DIR)/gds.log 2>&1 || { tail -40 $(ROUTE_DIR)/gds.log; exit 1; }
	cp $(ROUTE_RESULTS)/6_final.gds $@.partial
	python3 flow/gds_dates.py $@.partial
	mv $@.partial $@

gds: $(ROUTE_DIR)/novara_rpl.gds

# hand-off views
# The timing views are written from constraints without port drivers, since the top drives the ports itself,
# and in a session for each corner, since a session with several corners gives the fast view slow arcs.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift func_950 shift_950
HANDOFF_DIR := views
HANDOFF_NAMES := novara_rpl.lef $(foreach corner,$(VIEW_CORNERS),novara_rpl_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),novara_rpl_$(mode).sdc) novara_rpl_spares.txt
VIEW_FILES := $(VIEWS_DIR)/novara_rpl.gds $(VIEWS_DIR)/novara_rpl.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/novara_rpl_$(corner).spef) $(addprefix $(VIEWS_DIR)/,$(HANDOFF_NAMES))

# The router heads every file with its version, so the hand-off copies carry the make target instead.
VIEW_STAMP = sed '1s|^.*generated-by:.*$$|$(strip $(1) generated by make views $(2))|'

$(VIEWS_DIR)/views.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	grep -v "^set_driving_cell" $< > $@

# each output's delay table holds a point at its own wire plus the specified 5 fF
VIEW_OPERATING_LOADS ?= 1

$(VIEWS_DIR)/novara_rpl_%.lib $(VIEWS_DIR)/novara_rpl_%.spef: $(ROUTE_DIR)/novara_rpl.def $(VIEWS_DIR)/views.sdc flow/views_model.tcl flow/views_loads.tcl
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_model.tcl RUN_LOG_NAME_STEM=views_$* NUM_CORES=2 \
	  VIEW_CORNER=$* VIEW_SDC=$(abspath $(VIEWS_DIR))/views.sdc VIEW_DIR=$(abspath $(VIEWS_DIR)) \
	  VIEW_OPERATING_LOADS=$(VIEW_OPERATING_LOADS) \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	grep -q "^library (novara_rpl_$*)" $(VIEWS_DIR)/novara_rpl_$*.raw.lib
	$(call VIEW_STAMP,/*,*/) $(VIEWS_DIR)/novara_rpl_$*.raw.lib > $(VIEWS_DIR)/novara_rpl_$*.lib

$(VIEWS_DIR)/novara_rpl.lef: $(ROUTE_DIR)/novara_rpl.def flow/views_lef.tcl
	mkdir -p $(VIEWS_DIR)
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef NUM_CORES=1 \
	  VIEW_DIR=$(abspath $(VIEWS_DIR)) > $(VIEWS_DIR)/views_lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_lef.log; exit 1; }
	grep -q "^MACRO novara_rpl" $(VIEWS_DIR)/novara_rpl.raw.lef
	$(call VIEW_STAMP,#) $(VIEWS_DIR)/novara_rpl.raw.lef > $@

# each mode's constraints with the mean clock arrival resolved to a register pin, so that they stand alone
$(VIEWS_DIR)/novara_rpl_%.sdc: constraints/%.sdc flow/views_sdc.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/novara_rpl_$(corner).spef)
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* NUM_CORES=2 \
	  VIEW_SOURCE=$(CURDIR)/$< VIEW_SDC=$(abspath $@) VIEW_DIR=$(abspath $(VIEWS_DIR)) \
	  > $(VIEWS_DIR)/views_sdc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_sdc_$*.log; exit 1; }
	test -s $@

$(VIEWS_DIR)/novara_rpl.gds: $(ROUTE_DIR)/novara_rpl.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/novara_rpl.v: $(ROUTE_DIR)/novara_rpl.def
	mkdir -p $(VIEWS_DIR)
	cp $(ROUTE_DIR)/novara_rpl.v $@

views: $(VIEW_FILES)

# The LEF, Liberty and SDC views are committed, and sign-off compares them with a fresh build.
# spare cells by instance, master and place, for metal-only changes at the top
$(VIEWS_DIR)/novara_rpl_spares.txt: $(FLOORPLAN_DIR)/novara_rpl_pdn.odb
	mkdir -p $(VIEWS_DIR)
	{ echo "# spare cells of the floorplan, written by make views"; cat $(FLOORPLAN_DIR)/spare_cells.txt; } > $@

handoff: views
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_NAMES)) $(HANDOFF_DIR)/

release-hashes: views
	python3 scripts/release_hashes.py $(VIEWS_DIR)

# model against the flat block at the slow and fast corner
VIEW_CHECK_CORNERS := SS FF
VIEW_CHECK_DIR := $(VIEWS_DIR)/check

$(VIEW_CHECK_DIR)/wrapper.v: $(VIEWS_DIR)/novara_rpl.v scripts/views_check.py
	mkdir -p $(VIEW_CHECK_DIR)
	python3 scripts/views_check.py wrapper $< $@

$(VIEW_CHECK_DIR)/flat_%.txt: $(VIEWS_DIR)/novara_rpl_%.spef $(VIEWS_DIR)/views.sdc flow/views_check.tcl
	mkdir -p $(VIEW_CHECK_DIR)
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl RUN_LOG_NAME_STEM=check_flat_$* NUM_CORES=2 \
	  VIEW_CORNER=$* VIEW_SIDE=flat VIEW_SDC=$(abspath $(VIEWS_DIR))/views.sdc VIEW_DIR=$(abspath $(VIEWS_DIR)) \
	  VIEW_OUT=$(abspath $@) > $(VIEW_CHECK_DIR)/flat_$*.log 2>&1 || { tail -20 $(VIEW_CHECK_DIR)/flat_$*.log; exit 1; }
	test -s $@

$(VIEW_CHECK_DIR)/model_%.txt: $(VIEWS_DIR)/novara_rpl_%.lib $(VIEWS_DIR)/views.sdc $(VIEW_CHECK_DIR)/wrapper.v flow/views_check.tcl
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl RUN_LOG_NAME_STEM=check_model_$* NUM_CORES=1 \
	  VIEW_CORNER=$* VIEW_SIDE=model VIEW_SDC=$(abspath $(VIEWS_DIR))/views.sdc VIEW_DIR=$(abspath $(VIEWS_DIR)) \
	  VIEW_WRAPPER=$(abspath $(VIEW_CHECK_DIR))/wrapper.v \
	  VIEW_OUT=$(abspath $@) > $(VIEW_CHECK_DIR)/model_$*.log 2>&1 || { tail -20 $(VIEW_CHECK_DIR)/model_$*.log; exit 1; }
	test -s $@

view-check: $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/flat_$(corner).txt $(VIEW_CHECK_DIR)/model_$(corner).txt)
	python3 scripts/views_check.py table $(VIEW_CHECK_DIR) $(VIEW_CHECK_CORNERS) > $(VIEW_CHECK_DIR)/table.txt; status=$$?; \
	  sed -n '/^largest/,$$p' $(VIEW_CHECK_DIR)/table.txt; exit $$status

# worst slack of the SRAM paths, in ps, with the hand-off constraints of func
sram-slack: $(foreach corner,SS FF,$(VIEWS_DIR)/novara_rpl_$(corner).spef) $(VIEWS_DIR)/novara_rpl_func.sdc flow/sram_slack.tcl
	for corner in SS FF; do \
	  $(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sram_slack.tcl RUN_LOG_NAME_STEM=sram_slack_$$corner NUM_CORES=2 \
	    VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(VIEWS_DIR))/novara_rpl_func.sdc VIEW_DIR=$(abspath $(VIEWS_DIR)) \
	    > $(VIEWS_DIR)/sram_slack_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/sram_slack_$$corner.log; exit 1; }; \
	  grep "^sram" $(VIEWS_DIR)/sram_slack_$$corner.log; \
	done

# pins by edge and layer, for the integration notes
$(VIEWS_DIR)/pins.txt: $(ROUTE_DIR)/novara_rpl.def scripts/pin_table.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_table.py $< > $@

pin-table: $(VIEWS_DIR)/pins.txt
	cat $<

# Sign-off from a clean checkout: the layout through GDS and the views, the sign-off command on the 850 MHz
# and the 950 MHz configuration of the same database, then the project's own checks and the other bump phase at
# the 950 MHz grade's power. The runs follow one another, since each takes most of the machine's memory, and a
# failed one still leaves the others to run, as does a failed own check. SIGNOFF_FLAGS=--release gives the release
# run.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT_950 ?= build/signoff_950

signoff: $(ROUTE_DIR)/novara_rpl.gds $(VIEW_FILES) $(SYNTH_DIR)/views/fakeram7_128x64.lib $(SYNTH_DIR)/views/fakeram7_256x32.lib
	status=0; \
	signoff run signoff/novara_rpl_950.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_OUT_950) || status=1; \
	signoff run signoff/novara_rpl.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks SIGNOFF_OUT=$(SIGNOFF_OUT_950) || { status=1; echo "FAIL checks"; }; \
	$(MAKE) --no-print-directory hold-cells || { status=1; echo "FAIL hold-cells"; }; \
	$(MAKE) --no-print-directory ir-phase IR_PHASE_CONFIG=signoff/novara_rpl_950_vss_centre.toml \
	  IR_PHASE_OUT=build/signoff_950_ir_vss_centre || { status=1; echo "FAIL ir-phase"; }; \
	exit $$status

.PHONY: cts route gds views handoff release-hashes view-check sram-slack pin-table signoff
