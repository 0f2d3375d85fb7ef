#!/bin/bash
# ============================================================================
# saturation_on_release_1_0.sh : release 1.1 saturation run fails on 1.0
# ============================================================================
# Usage: tests/cases/bench/saturation_on_release_1_0.sh [BUILD_DIR]
# Passes when the patched top bench, built with the frozen RTL of release
# 1.0, fails the saturation run on a product at the bound 2^128 - 2^119,
# and on nothing but results of 0x7F80 where 0x7F7F is expected.

set -u
cd "$(dirname "$0")/../../.."
build=${1:-build/bench-cases/saturation}
eco=build/eco/src
mkdir -p "$build"

if [ ! -f "$eco/applied" ] || [ ! -f "$eco/tb/vectors/saturation.stim.hex" ]; then
  echo "case saturation_on_release_1_0: no patched sources in $eco, run make eco-sources"
  exit 1
fi

# patched bench, frozen RTL
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       --Mdir "$build/obj" --top-module segment_engine_tb -o bench -j 4 \
       models/*.sv $eco/tb/clock_gate_cell.sv $files $eco/tb/segment_engine_tb.sv > "$build/build.log" 2>&1; then
  echo "case saturation_on_release_1_0: bench does not build, see $build/build.log"
  exit 1
fi

# saturation run
"$build/obj/bench" +test=saturation > "$build/run.log" 2>&1

# Every failure must be a result beat whose differing channels all hold
# 0x7F80 against an expected 0x7F7F. Segments B000 and up carry no product
# above the bound, so a failure among them is one on the bound.
verdict=$(python3 - "$build/run.log" <<'EOF'
import re
import sys

beat = re.compile(r"^FAIL saturation cycle \d+: segment ([0-9a-f]{4}) chunk \d: "
                  r"expected error 0 data ([0-9a-f]{32}), got error 0 data ([0-9a-f]{32})$")
failures = 0
on_bound = 0
for line in open(sys.argv[1]):
    if not line.startswith("FAIL"):
        continue
    failures += 1
    match = beat.match(line.strip())
    if not match:
        print("other failure: " + line.strip())
        sys.exit(1)
    segment, want, got = match.groups()
    pairs = [(want[4 * j:4 * j + 4], got[4 * j:4 * j + 4]) for j in range(8)]
    if any(w != g and (w, g) != ("7f7f", "7f80") for w, g in pairs):
        print("other mismatch: " + line.strip())
        sys.exit(1)
    if 0xB000 <= int(segment, 16) < 0xB100:
        on_bound += 1
if on_bound == 0:
    print("no failure on the bound among %d" % failures)
    sys.exit(1)
print("%d result beats with 0x7F80 for 0x7F7F, %d of them on the bound" % (failures, on_bound))
EOF
)
status=$?
if grep -q "^BENCH FAIL" "$build/run.log" && [ $status -eq 0 ]; then
  echo "case saturation_on_release_1_0: $verdict"
  exit 0
fi
echo "case saturation_on_release_1_0: expected failures on the bound only (${verdict:-no failure}), see $build/run.log"
exit 1
