.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include tools/sim.mk
include flow/synth.mk
include flow/layout.mk
include flow/backend.mk
include flow/checks.mk
include model/model.mk
include flow/eco.mk
include flow/eco_bench.mk

SIGNOFF_CONFIG = signoff/novara_rpl.toml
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

# function group as CI runs it: bench, mutants and, from the RTL freeze on, coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_function -j $(SIGNOFF_JOBS)

# constraints and taps on the placed layout
signoff-early: $(PLACE_DIR)/checks.txt
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/novara_rpl_detail_place.def --out build/signoff_early -j $(SIGNOFF_JOBS)

equivalence-placed: $(PLACE_DIR)/checks.txt
	$(MAKE) --no-print-directory equivalence NETLIST=$(PLACE_DIR)/novara_rpl_placed.v

CI_STAGES = signoff-function bench-bad eco-bench eco-bench-bad synth place check-layout check-layout-bad equivalence-placed signoff-early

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

.PHONY: help bench bench-bad signoff-function signoff-early equivalence-placed ci
