.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include tools/sim.mk
include flow/synth.mk
include flow/layout.mk
include flow/backend.mk
include flow/checks.mk
include flow/grade.mk
include flow/hold.mk
include model/model.mk

SIGNOFF_CONFIG = signoff/novara_rpl.toml
SIGNOFF_CONFIG_950 = signoff/novara_rpl_950.toml
SIGNOFF_JOBS ?= 8
BENCH_DIR = build/bench

help:
	@echo "stages: synth floorplan place cts route gds views handoff"
	@echo "checks: bench bench-bad ci signoff-function signoff-early equivalence-placed check-layout model view-check"
	@echo "sign-off: signoff (rebuilds to GDS, runs the sign-off command and the own scripts)"

# testbench runs of the RTL in the simulator that sign-off uses
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BENCH_DIR) -j $(SIGNOFF_JOBS)

# each failing variant of the testbench cases must end in BENCH FAIL with its own message
bench-bad:
	SIM_BENCH="$(SIM_BENCH)" bash scripts/bench_bad.sh tests/cases/bench_bad.txt build/bench_bad

# each broken copy of the RTL must end in BENCH FAIL with its own message
rtl-bad:
	SIM_BENCH="$(SIM_BENCH)" bash scripts/rtl_bad.sh tests/cases/rtl_bad.txt build/rtl_bad

# the picker's start, held as a row index, against the row masks of release 1.3.2 in random traffic
START_COMMIT ?= 20ea510
START_DIR = build/picker_start
START_SEEDS ?= 1 2 3 4
START_CYCLES ?= 1000000
START_FILES = tb/models/ICGx1_ASAP7_75t_R.sv rtl/rpl_clock_gate.sv $(START_DIR)/mask.sv

$(START_DIR)/mask.sv:
	mkdir -p $(START_DIR)
	git show $(START_COMMIT):rtl/rpl_cancel_picker.sv | sed 's/^module rpl_cancel_picker (/module rpl_cancel_picker_mask (/' > $@.partial
	grep -q "^module rpl_cancel_picker_mask (" $@.partial && grep -q "ahead\[t\] <= ahead_next\[t\];" $@.partial
	mv $@.partial $@

picker-start: $(START_DIR)/mask.sv
	for seed in $(START_SEEDS); do \
	  $(SIM_PICKER) $(START_FILES) rtl/rpl_cancel_picker.sv tests/picker_start/tb_picker_start.sv \
	    +cycles=$(START_CYCLES) +seed=$$seed > $(START_DIR)/seed_$$seed.log 2>&1 || { tail -5 $(START_DIR)/seed_$$seed.log; exit 1; }; \
	  tail -n 2 $(START_DIR)/seed_$$seed.log; grep -q "^PICKER START PASS" $(START_DIR)/seed_$$seed.log || exit 1; \
	done

# a start that never loads must differ
picker-start-bad: $(START_DIR)/mask.sv
	cp rtl/rpl_cancel_picker.sv $(START_DIR)/never_loads.sv
	cd $(START_DIR) && patch -s never_loads.sv < $(CURDIR)/tests/cases/rtl_bad/saturated_by_index.patch
	! $(SIM_PICKER) $(START_FILES) $(START_DIR)/never_loads.sv tests/picker_start/tb_picker_start.sv \
	  +cycles=20000 > $(START_DIR)/never_loads.log 2>&1
	tail -n 2 $(START_DIR)/never_loads.log
	grep -q "^PICKER START FAIL" $(START_DIR)/never_loads.log

# function group as CI runs it: bench, mutants and, from the RTL freeze on, coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_function -j $(SIGNOFF_JOBS)

# the 950 MHz grade's configuration against its locked limits
signoff-lock-950:
	signoff run $(SIGNOFF_CONFIG_950) --only lock,design --out build/signoff_lock_950 -j $(SIGNOFF_JOBS)

# constraints and taps on the placed layout
signoff-early: $(PLACE_DIR)/checks.txt
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/novara_rpl_detail_place.def --out build/signoff_early -j $(SIGNOFF_JOBS)

equivalence-placed: $(PLACE_DIR)/checks.txt
	$(MAKE) --no-print-directory equivalence NETLIST=$(PLACE_DIR)/novara_rpl_placed.v

CI_STAGES = signoff-function signoff-lock-950 bench-bad rtl-bad picker-start picker-start-bad synth place check-layout check-layout-bad equivalence-placed signoff-early

ci:
	@pass=0; fail=0; failed=""; \
	for stage in $(CI_STAGES); do \
	  echo "== $$stage"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$stage; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); failed="$$failed $$stage"; fi; \
	  echo "== $$stage took $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || echo "failed stages:$$failed"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

.PHONY: help bench bench-bad rtl-bad signoff-function signoff-lock-950 signoff-early equivalence-placed ci
