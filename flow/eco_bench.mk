ECO_BENCH_BAD_DIR ?= $(ECO_DIR)/bench_bad

# each broken copy of the release 1.2 RTL must end in BENCH FAIL with its own message
eco-bench-bad: eco-src
	SIM_BENCH="$(SIM_BENCH)" bash scripts/eco_bench_bad.sh tests/cases/eco_bench_bad.txt $(ECO_BENCH_BAD_DIR)

.PHONY: eco-bench-bad
