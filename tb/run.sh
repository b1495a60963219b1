#!/usr/bin/env bash
# Builds the testbench in Verilator and runs each bench run, from the project root.
# Usage: tb/run.sh [run ...]   (default: every run; BENCH_SOURCES replaces the design files,
# BENCH_BUILD the build folder)
set -u

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

runs=(workload tones bursts edges toggle interval reset_clk reset_hclk reset_min ahb cadence)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Design files: design.json when it exists, else the RTL folder with the package first
if [ -n "${BENCH_SOURCES:-}" ]; then
  sources=$BENCH_SOURCES
elif [ -f design.json ]; then
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  sources="rtl/liger_rfi_pkg.sv $(ls rtl/*.sv | grep -v '/liger_rfi_pkg.sv$' | tr '\n' ' ')"
fi

# Memory models from the kit, and the clock gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tb/models/sg13g2_slgcp_1.v"
for macro in 2P_512x32 2P_256x32 1P_512x32 1P_512x16 2P_512x16; do
  models="$models $sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
done
models="$models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

echo "building the testbench in $build/obj"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 2 --top-module liger_rfi_tb -Mdir "$build/obj" -o liger_rfi_tb \
    -Wno-fatal -Wno-lint -Wno-style $sources $models tb/liger_rfi_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  "$build/obj/liger_rfi_tb" +test="$run" +period_ns=8 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # The last line of the bench's own output, before Verilator's closing lines
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass  %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL  %6.1f s  (%s)\n' "$run" "$seconds" "$log"
    grep -m 5 "BENCH FAIL" "$log"
  fi
  grep "^FIGURE" "$log"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
