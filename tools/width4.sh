#!/bin/bash
# Testbench runs of cre_top in poppy with a correlator of four chips a cycle, outside CI
# usage: tools/width4.sh [RUN...], by default the workload and the runs that follow whole passes
set -u
cd "$(dirname "$0")/.."

OUT=${BENCH_OUT:-build/width4}
mkdir -p "$OUT"

# The partitions keep their own default of CORR_CHIPS, so each is set beside the top.
cat > "$OUT/corr_chips_4.sv" <<'EOF'
module corr_chips_4;
  defparam cre_tb.dut.CORR_CHIPS = 4;
  defparam cre_tb.dut.u_ant0.CORR_CHIPS = 4;
  defparam cre_tb.dut.u_ant1.CORR_CHIPS = 4;
  defparam cre_tb.dut.u_ant2.CORR_CHIPS = 4;
  defparam cre_tb.dut.u_ant3.CORR_CHIPS = 4;
endmodule
EOF

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload stall_early fractional slots tap_stall host_writes edges resets)
fi

# A pass at four chips takes about twice the slot's half, so the workload reports pass_cycles without failing on it.
BENCH_OUT="$OUT" BENCH_OPTIONS="$OUT/corr_chips_4.sv --top corr_chips_4 +pass_limit_report" \
  tools/run_bench.sh "${runs[@]}"
