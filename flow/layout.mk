FLOW_HOME ?= /opt/orfs/flow
LAYOUT_NETLIST ?= build/synth/novara_rpl.v
LAYOUT_SDC ?= build/synth/novara_rpl.sdc
LAYOUT_MODES ?= $(LAYOUT_SDC) $(FLOW_SHIFT_SDC)

FLOORPLAN_DIR ?= build/floorplan
PLACE_DIR ?= build/place
ORFS_RESULTS = $(PLACE_DIR)/orfs/results/asap7/novara_rpl/base
ORFS_LOGS = $(PLACE_DIR)/orfs/logs/asap7/novara_rpl/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(PNR_EXE) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(PLACE_DIR))/orfs \
  FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) PLACE_DIR=$(abspath $(PLACE_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC))
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.py flow/outline.tcl flow/pins.tcl flow/grid.tcl \
  flow/macro_place.tcl flow/post_tapcell.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/lane_regions.tcl flow/pdn.tcl flow/post_pdn.tcl \
  flow/pdn_band.tcl flow/save_stage.tcl flow/layer_rc.tcl
PLACE_SCRIPTS := flow/post_global_place.tcl flow/scan_stitch.tcl flow/post_resize.tcl flow/port_buffers.tcl \
  flow/post_detail_place.tcl flow/check_place.tcl flow/report_placed.tcl

# the flow's own stage targets redo each step; these rules decide what is stale, an outline given on the command line too
$(PLACE_DIR)/layout_inputs.txt: FORCE
	@mkdir -p $(PLACE_DIR)
	@echo "$(strip $(abspath $(LAYOUT_NETLIST)) $(abspath $(LAYOUT_SDC)) $(FLOORPLAN_OUTLINE))" | cmp -s - $@ || \
	  echo "$(strip $(abspath $(LAYOUT_NETLIST)) $(abspath $(LAYOUT_SDC)) $(FLOORPLAN_OUTLINE))" > $@

$(FLOORPLAN_DIR)/novara_rpl_pdn.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOORPLAN_SCRIPTS) $(PLACE_DIR)/layout_inputs.txt
	rm -rf $(FLOORPLAN_DIR) $(ORFS_RESULTS) $(ORFS_LOGS)
	mkdir -p $(ORFS_RESULTS)
	cp $(LAYOUT_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# the checks pass last, so a failed one leaves the placement stale
$(PLACE_DIR)/checks.txt: $(FLOORPLAN_DIR)/novara_rpl_pdn.odb $(PLACE_SCRIPTS)
	rm -f $(PLACE_DIR)/novara_rpl_* $@ $@.partial
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  > $(PLACE_DIR)/report_placed.log 2>&1
	grep -v "^read\|generated-by\|^(\|^\[INFO" $(PLACE_DIR)/report_placed.log > $(PLACE_DIR)/placed_report.txt
	sed -n '/^setup at placement/,/^max_delay/p;/^failing endpoints/,$$p' $(PLACE_DIR)/placed_report.txt
	failed=0; for sdc in $(LAYOUT_MODES); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_SDC=$$(realpath $$sdc) > $(PLACE_DIR)/check_$$mode.log 2>&1 || failed=1; \
	  grep "^FAIL\|^constraint\|^Warning\|^  \|^supply pin\|^input port\|^placement check" $(PLACE_DIR)/check_$$mode.log >> $@.partial; \
	done; cat $@.partial; [ $$failed -eq 0 ]
	mv $@.partial $@

floorplan: $(FLOORPLAN_DIR)/novara_rpl_pdn.odb

place: $(PLACE_DIR)/checks.txt

# the picture is drawn by OpenROAD itself
picture: doc/images/placement.png

doc/images/placement.png: $(PLACE_DIR)/checks.txt flow/picture.tcl flow/png_palette.py
	mkdir -p doc/images
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(PLACE_DIR)/novara_rpl_detail_place.def \
	  PICTURE_PNG=$(PLACE_DIR)/placement_full.png PICTURE_WIDTH=450 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	python3 flow/png_palette.py $(PLACE_DIR)/placement_full.png $@

ROUTE_DIR ?= build/route

# the routed layout, drawn the same way
picture-route: $(ROUTE_DIR)/novara_rpl.def flow/picture.tcl flow/png_palette.py
	mkdir -p doc/images
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(ROUTE_DIR)/novara_rpl.def \
	  PICTURE_PNG=$(ROUTE_DIR)/layout_full.png PICTURE_WIDTH=450 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	python3 flow/png_palette.py $(ROUTE_DIR)/layout_full.png doc/images/layout.png

# units, macros and pin bands of the routed layout, drawn with KLayout's view
PYTHON_EXE ?= python3
UNITS_DEF ?= $(ROUTE_DIR)/novara_rpl.def
UNITS_NETLIST ?= $(ROUTE_DIR)/novara_rpl.v
UNITS_TITLE ?= routed layout $(UNITS_DEF)

picture-units:
	mkdir -p build doc/images
	$(PYTHON_EXE) flow/floorplan_map.py --def $(UNITS_DEF) --netlist $(UNITS_NETLIST) --lef $(LAYOUT_LEFS) \
	  --png build/floorplan_units_full.png --title "$(UNITS_TITLE)"
	python3 flow/png_palette.py build/floorplan_units_full.png doc/images/floorplan_units.png

# reissue lanes at global and detailed placement: wire from each register to its port, and setup slack
report-reissue: $(PLACE_DIR)/checks.txt
	for stage in global_place detail_place; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_reissue.tcl RUN_LOG_NAME_STEM=report_reissue_$$stage \
	    REPORT_ODB=$(abspath $(PLACE_DIR))/novara_rpl_$$stage.odb > $(PLACE_DIR)/report_reissue_$$stage.log 2>&1 || exit 1; \
	  grep "^lane\|worst setup" $(PLACE_DIR)/report_reissue_$$stage.log; \
	done

check-layout: $(PLACE_DIR)/checks.txt
	python3 scripts/check_layout.py --def $(PLACE_DIR)/novara_rpl_detail_place.def \
	  --config flow/config.mk --lef $(LAYOUT_LEFS)

# the checker must reject a placement that breaks the floorplan
check-layout-bad:
	mkdir -p $(PLACE_DIR)
	! python3 scripts/check_layout.py --def tests/cases/check_layout/bad.def \
	  --config tests/cases/check_layout/bad_config.mk --lef $(LAYOUT_LEFS) > $(PLACE_DIR)/check_layout_bad.txt
	cat $(PLACE_DIR)/check_layout_bad.txt
	grep -q "MAX_ROUTING_LAYER" $(PLACE_DIR)/check_layout_bad.txt
	grep -q "orientation" $(PLACE_DIR)/check_layout_bad.txt
	# the placed layout on a die 4% narrower must fail its utilization
	sed 's/^DIEAREA ( 0 0 ) ( 152658 228960 ) ;$$/DIEAREA ( 0 0 ) ( 146552 228960 ) ;/' \
	  $(PLACE_DIR)/novara_rpl_detail_place.def > $(PLACE_DIR)/check_layout_narrow.def
	grep -q "^DIEAREA ( 0 0 ) ( 146552 228960 ) ;$$" $(PLACE_DIR)/check_layout_narrow.def
	! python3 scripts/check_layout.py --def $(PLACE_DIR)/check_layout_narrow.def \
	  --config flow/config.mk --lef $(LAYOUT_LEFS) > $(PLACE_DIR)/check_layout_narrow.txt
	grep "utilization" $(PLACE_DIR)/check_layout_narrow.txt
	grep -q "^FAIL utilization 53.6" $(PLACE_DIR)/check_layout_narrow.txt

FORCE:

.PHONY: floorplan place picture picture-route picture-units report-reissue check-layout check-layout-bad FORCE
