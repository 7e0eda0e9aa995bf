FLOW_HOME ?= /opt/orfs/flow
GRADE_DIR ?= build/grade_paths
GRADE_NETLIST ?= build/route/novara_rpl.v
GRADE_SPEF ?= build/views/novara_rpl_SS.spef
GRADE_SRAM_VIEWS ?= build/synth/views
GRADE_SDC ?= constraints/func_950.sdc
GRADE_BASE_SDC ?= constraints/func.sdc
GRADE_PATHS ?= 10

GRADE_MODE = $(basename $(notdir $(GRADE_SDC)))
GRADE_BASE_MODE = $(basename $(notdir $(GRADE_BASE_SDC)))
GRADE_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# one timing session for each set of constraints, the grade's first
define grade_timing
	rm -f $(GRADE_DIR)/*_$(basename $(notdir $(1))).txt
	GRADE_SDC=$(abspath $(1)) GRADE_DIR=$(abspath $(GRADE_DIR)) GRADE_NETLIST=$(abspath $(GRADE_NETLIST)) \
	  GRADE_SPEF=$(abspath $(GRADE_SPEF)) GRADE_SRAM_VIEWS=$(abspath $(GRADE_SRAM_VIEWS)) GRADE_LIBS="$(GRADE_LIBS)" \
	  $(PNR) flow/grade_paths.tcl > $(GRADE_DIR)/$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -20 $(GRADE_DIR)/$(basename $(notdir $(1))).log; exit 1; }
endef

# setup at SS of one layout under the grade's constraints and under those of 850 MHz
grade-paths:
	@for file in $(GRADE_NETLIST) $(GRADE_SPEF) $(GRADE_SDC) $(GRADE_BASE_SDC) \
	  $(GRADE_SRAM_VIEWS)/fakeram7_128x64.lib $(GRADE_SRAM_VIEWS)/fakeram7_256x32.lib; do \
	  [ -f $$file ] || { echo "FAIL $$file is missing"; exit 1; }; done
	@[ $(words $(GRADE_LIBS)) -eq 15 ] || { echo "FAIL $(words $(GRADE_LIBS)) slow libraries found, 15 expected"; exit 1; }
	mkdir -p $(GRADE_DIR)
	$(call grade_timing,$(GRADE_SDC))
	$(call grade_timing,$(GRADE_BASE_SDC))
	python3 scripts/grade_paths.py --paths $(GRADE_PATHS) $(GRADE_DIR) $(GRADE_MODE) $(GRADE_BASE_MODE) \
	  > $(GRADE_DIR)/grade_paths.txt; status=$$?; cat $(GRADE_DIR)/grade_paths.txt; exit $$status

# the parser refuses a report line that it can't read and a missing report
grade-paths-bad:
	mkdir -p $(GRADE_DIR)
	! python3 scripts/grade_paths.py --report tests/cases/grade_paths_bad.txt --sdc $(GRADE_SDC) > $(GRADE_DIR)/bad.txt
	cat $(GRADE_DIR)/bad.txt
	grep -q "^FAIL tests/cases/grade_paths_bad.txt:[0-9]*: line not understood" $(GRADE_DIR)/bad.txt
	! python3 scripts/grade_paths.py $(GRADE_DIR)/absent $(GRADE_MODE) > $(GRADE_DIR)/absent.txt
	cat $(GRADE_DIR)/absent.txt
	grep -q "^FAIL .*missing report" $(GRADE_DIR)/absent.txt

.PHONY: grade-paths grade-paths-bad
