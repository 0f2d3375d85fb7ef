#!/bin/bash
# ============================================================================
# error_cause_on_release_2_0.sh : release 2.1 error causes fail on 2.0
# ============================================================================
# Usage: tests/cases/bench/error_cause_on_release_2_0.sh [BUILD_DIR]
# Passes when the top bench of release 2.1, built with the RTL of release
# 2.0, fails the runs error_cause and reserved on nothing but the data of
# error beats, 0 where the cause is expected, with both causes and all
# three cases among the failures of error_cause, and when the same bench
# built with the RTL of release 2.1 passes both runs.

set -u
cd "$(dirname "$0")/../../.."
build=${1:-build/bench-cases/error_cause}
base=build/eco/src
copy=build/eco-2.1/src
runs="error_cause reserved"
mkdir -p "$build"

if [ ! -f "$copy/applied" ] || [ ! -f "$copy/tb/vectors/error_cause.stim.hex" ]; then
  echo "case error_cause_on_release_2_0: no patched sources in $copy, run make eco21-sources"
  exit 1
fi

# $1 release, $2 design description: the 2.1 bench around that release's RTL
build_bench() {
  local files
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$2")
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         --Mdir "$build/obj_$1" --top-module segment_engine_tb -o bench -j 4 \
         $copy/models/*.sv $copy/tb/clock_gate_cell.sv $files $copy/tb/segment_engine_tb.sv \
         > "$build/build_$1.log" 2>&1; then
    echo "case error_cause_on_release_2_0: bench with the RTL of $1 does not build, see $build/build_$1.log"
    exit 1
  fi
}

build_bench 2.0 eco/segment_engine.json
build_bench 2.1 eco/2.1/segment_engine.json

for run in $runs; do
  "$build/obj_2.0/bench" +test=$run > "$build/${run}_2.0.log" 2>&1
  "$build/obj_2.1/bench" +test=$run > "$build/${run}_2.1.log" 2>&1
done

# RTL of 2.1: both runs pass
for run in $runs; do
  if ! grep -q "^BENCH PASS$" "$build/${run}_2.1.log" || grep -q "^BENCH FAIL\|^%Error\|^%Fatal" "$build/${run}_2.1.log"; then
    echo "case error_cause_on_release_2_0: run $run fails on the RTL of 2.1, see $build/${run}_2.1.log"
    exit 1
  fi
done

# RTL of 2.0: every failure is an error beat whose data is 0 where the
# expected data holds a cause code of 01 or 10 and nothing else. The cases
# of error_cause are told by their identifier blocks from 0xC000.
verdict=$(python3 - "$build" $runs <<'EOF'
import re
import sys

build, runs = sys.argv[1], sys.argv[2:]
beat = re.compile(r"^FAIL (\w+) cycle \d+: segment ([0-9a-f]{4}) chunk \d: "
                  r"expected error 1 data ([0-9a-f]{32}), got error 1 data ([0-9a-f]{32})$")
causes = {"0" * 31 + "1": "01", "0" * 31 + "2": "10"}
case_causes = {0xC0: "10", 0xC1: "01", 0xC2: "01"}
summary = []
for run in runs:
    log = "%s/%s_2.0.log" % (build, run)
    lines = open(log).read().splitlines()
    if "BENCH FAIL" not in lines:
        print("run %s passes on the RTL of 2.0" % run)
        sys.exit(1)
    seen = {}
    cases = set()
    for line in lines:
        if not line.startswith("FAIL"):
            continue
        match = beat.match(line.strip())
        if not match or match.group(1) != run:
            print("other failure: " + line.strip())
            sys.exit(1)
        segment, want, got = match.group(2), match.group(3), match.group(4)
        if want not in causes or got != "0" * 32:
            print("other mismatch: " + line.strip())
            sys.exit(1)
        block = int(segment, 16) >> 8
        if run == "error_cause" and block in case_causes:
            if case_causes[block] != causes[want]:
                print("cause %s for case block %02x: %s" % (causes[want], block, line.strip()))
                sys.exit(1)
            cases.add(block)
        seen[causes[want]] = seen.get(causes[want], 0) + 1
    if not seen:
        print("run %s fails with no failing beat printed" % run)
        sys.exit(1)
    if run == "error_cause" and (len(seen) != 2 or cases != set(case_causes)):
        print("run error_cause shows causes %s and case blocks %s, not both causes and all three cases"
              % (sorted(seen), sorted("%02x" % block for block in cases)))
        sys.exit(1)
    summary.append("%s: %s" % (run, ", ".join("%d beats of %s" % (seen[c], c) for c in sorted(seen))))
print("; ".join(summary))
EOF
)
status=$?
if [ $status -eq 0 ]; then
  echo "case error_cause_on_release_2_0: fails on 2.0 with 0 for ($verdict); passes on 2.1"
  exit 0
fi
echo "case error_cause_on_release_2_0: expected failures on error beat data only (${verdict:-no failure}), see $build"
exit 1
