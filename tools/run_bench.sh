#!/bin/bash
# Testbench runs of cre_top in poppy; usage: tools/run_bench.sh [RUN...], RUN as in +test=RUN
set -u
cd "$(dirname "$0")/.."

POPPY=${POPPY:-poppy}
PYTHON=${PYTHON:-python3}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
OUT=${BENCH_OUT:-build/sim}
mkdir -p "$OUT"

# Sources, runs and clock period as the design description gives them
design=designs/cre_top.json
mapfile -t sources < <($PYTHON -c '
import json, sys
d = json.load(open(sys.argv[1]))
for f in d["files"] + d["bench"]["files"]:
    print(f)' $design) || exit 1
mapfile -t runs < <($PYTHON -c '
import json, sys
for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(p)' $design) || exit 1
period=$($PYTHON -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design) || exit 1

# The SRAM models need FUNCTIONAL, as their timed branch relies on specify; the clock gate is the kit's cell.
# RTL_PROBES turns on the bench's probes of the table ports, which only the RTL has. BENCH_OPTIONS adds
# files and options for every run (tools/width4.sh).
macros=()
for size in 512x64 256x64 64x64; do
  macros+=("$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
macros+=("$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v")

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log="$OUT/$name.log"
  start=$(date +%s.%N)
  $POPPY sim --threads 4 --timescale 1ns/1ps +define+FUNCTIONAL +define+RTL_PROBES -nospecify --top cre_tb \
    "${sources[@]}" "${macros[@]}" -v "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ${BENCH_OPTIONS:-} \
    $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd, -)
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-18s PASS  %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E 'BENCH FAIL|ERROR|[Ee]rror' "$log")
    printf '%-18s FAIL  %6.1f s  exit %d: %s (%s)\n' "$name" "$seconds" $status "${reason:-no BENCH PASS}" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
