#!/bin/bash
# ============================================================================
# latency_bound_tightened.sh : latency check fails one cycle tighter
# ============================================================================
# Usage: tests/cases/bench/latency_bound_tightened.sh [BUILD_DIR]
# Passes when the top bench, run with its latency bounds tightened by one
# cycle, fails on a first result beat.

set -u
cd "$(dirname "$0")/../../.."
build=${1:-build/bench-cases/latency}
mkdir -p "$build"

# bench build
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       --Mdir "$build/obj" --top-module segment_engine_tb -o bench -j 4 \
       models/*.sv tb/clock_gate_cell.sv $files tb/segment_engine_tb.sv > "$build/build.log" 2>&1; then
  echo "case latency_bound_tightened: bench does not build, see $build/build.log"
  exit 1
fi

# tightened run
"$build/obj/bench" +test=lengths +latency_tighten=1 > "$build/run.log" 2>&1
failure=$(grep -m1 "^FAIL lengths .*first beat" "$build/run.log")
if grep -q "^BENCH FAIL" "$build/run.log" && [ -n "$failure" ]; then
  echo "case latency_bound_tightened: $failure"
  exit 0
fi
echo "case latency_bound_tightened: expected a failing first beat, see $build/run.log"
exit 1
