# Testbench runs in poppy, included by the top Makefile

# make bench runs them all; make bench BENCH_RUNS="workload resets" runs some
BENCH_RUNS ?=
run_bench = BENCH_OUT=$(BUILD)/sim tools/run_bench.sh $(BENCH_RUNS)

# The ECO 1 bench on the patched sources: make bench-eco1 [BENCH_RUNS=...]
.PHONY: bench-eco1
bench-eco1: $(BUILD)/eco1/src/applied
	BENCH_OUT=$(BUILD)/eco1/sim BENCH_DESIGN=designs/cre_top_eco1.json tools/run_bench.sh $(BENCH_RUNS)
