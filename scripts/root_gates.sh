#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/root_gates}
mkdir -p "$build"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rsmp_top.json"))["files"]))')
period=$(python3 -c 'import json; print(json.load(open("designs/rsmp_top.json"))["clocks"][0]["period_ns"])')

# the top's bench with the root gate check around it; the clock gate cell comes from the idle power model
verilator --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTITOP \
  --timescale 1ns/1ps --top-module rsmp_top_gates_tb -Itb -Mdir "$build/model" \
  tb/rsmp_top_gates_tb.sv tb/rsmp_top_tb.sv scripts/idle_power.sv $files \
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
    echo "PASS $name: $(grep '^ROOT GATES' "$log")"
  else
    echo "FAIL $name: $(grep -m 3 'BENCH FAIL\|ROOT GATES' "$log" | tr '\n' ' ')"
    failed=1
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("designs/rsmp_top.json"))["bench"]["plusargs"]))')

if [ "$failed" = 0 ]; then
  echo "PASS root_gates"
else
  echo "FAIL root_gates"
  exit 1
fi
