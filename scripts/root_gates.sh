#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/root_gates}
design=${DESIGN_JSON:-designs/rsmp_top.json}
bench=${BENCH_DIR:-tb}
mkdir -p "$build"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# the top's bench with the root gate check around it; the clock gate cell comes from the idle power model
verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTITOP \
  --timescale 1ns/1ps --top-module rsmp_top_gates_tb -I"$bench" -Mdir "$build/model" \
  "$bench/rsmp_top_gates_tb.sv" "$bench/rsmp_top_tb.sv" scripts/idle_power.sv $files \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "FAIL root_gates: build"; exit 1; }

# every run of the top's bench
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  "$build/model/Vrsmp_top_gates_tb" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|ROOT GATES FAIL" "$log"; then
    echo "PASS $name: $(grep '^ROOT GATES' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $name: $(grep -m 3 'BENCH FAIL\|ROOT GATES' "$log" | tr '\n' ' ')"
    failed=1
  fi
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

if [ "$failed" = 0 ]; then
  echo "PASS root_gates"
else
  echo "FAIL root_gates"
  exit 1
fi
