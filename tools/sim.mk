# Testbench runs in poppy, included by the top Makefile

# make bench runs them all; make bench BENCH_RUNS="workload resets" runs some
BENCH_RUNS ?=
run_bench = BENCH_OUT=$(BUILD)/sim tools/run_bench.sh $(BENCH_RUNS)
