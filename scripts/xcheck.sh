#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/xcheck}
design=${DESIGN_JSON:-designs/rsmp_top.json}
bench=${BENCH_DIR:-tb}
mkdir -p "$build"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# four-state simulation of the RTL from an all-unknown start; the kit's models give the clock gate and the SRAMs
iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s rsmp_top_xcheck_tb \
  "$bench/rsmp_top_xcheck_tb.sv" $files \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/xcheck_compile.log" 2>&1 || { cat "$build/xcheck_compile.log"; echo "FAIL xcheck: compile"; exit 1; }

vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^PASS xcheck" "$build/xcheck.log"
