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

CI_STAGES = signoff-function signoff-lock-950 bench-bad rtl-bad synth place check-layout check-layout-bad equivalence-placed signoff-early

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
