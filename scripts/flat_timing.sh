#!/bin/bash
# usage: flat_timing.sh LOG_DIR TIMEOUT THREADS, with NETLIST_TOP, NETLIST_TILE and SPEF_{TOP,TILE}_{SLOW,FAST} set
log_dir=$1
timeout_seconds=$2
threads=$3
mkdir -p "$log_dir"

# one sta session per mode and corner
# Each session loads one corner, because a second corner in the same session mixes the clock latencies.
scenes="func_slow func_fast shift_slow shift_fast"
running=0
for scene in $scenes; do
  mode=${scene%_*}
  corner=${scene#*_}
  spef_top=SPEF_TOP_${corner^^}
  spef_tile=SPEF_TILE_${corner^^}
  (
    FLAT_MODE=$mode FLAT_CORNER=$corner SPEF_TOP=${!spef_top} SPEF_TILE=${!spef_tile} \
      timeout "$timeout_seconds" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
      > "$log_dir/$scene.log" 2>&1
    echo $? > "$log_dir/$scene.status"
  ) &
  running=$((running + 1))
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# verdicts
# A session passes only with its own PASS line and exit status 0, so a crash, a time-out or a cut log fails.
failed=0
for scene in $scenes; do
  status=$(cat "$log_dir/$scene.status" 2>/dev/null || echo none)
  grep -E '^(flat_timing|PASS|FAIL)' "$log_dir/$scene.log"
  if [ "$status" = 124 ]; then
    echo "FAIL flat_timing $scene: time-out after $timeout_seconds s"
    failed=1
  elif [ "$status" != 0 ] || ! grep -q "^PASS flat_timing $scene:" "$log_dir/$scene.log"; then
    grep -q "^FAIL flat_timing $scene:" "$log_dir/$scene.log" || echo "FAIL flat_timing $scene: no verdict (exit status $status)"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL flat_timing: see $log_dir"
  exit 1
fi
echo "PASS flat_timing: func and shift, slow setup and hold, fast hold"
