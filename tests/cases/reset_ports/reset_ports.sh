#!/bin/bash
# ============================================================================
# reset_ports.sh : reset rules at the tile ports of one release
# ============================================================================
# Usage: tests/cases/reset_ports/reset_ports.sh SOURCES WORK [MUTATION.sed]
# SOURCES holds rtl/, models/, tb/ and model/ of a release (. for 1.0). The
# top bench runs the reset sweep and the release's own reset run with the
# checks of this folder bound in. Prints one outcome line and exits 0 when
# every run passes, 1 when a run fails and 3 when the runs cannot be made.

set -uo pipefail
cd "$(dirname "$0")/../../.."
sources=$1
work=$2
mutation=${3:-}
cases=tests/cases/reset_ports
name=$(basename "$(dirname "$work")")/$(basename "$work")

outcome() {
  echo "$name: $1" | tee "$work/outcome"
  exit "$2"
}

rm -rf "$work"
mkdir -p "$work/src" "$work/run/tb/vectors"

# ---------------------------------------------------------------- sources
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || outcome "cannot run, design.json unreadable" 3
for file in $files; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$sources/$file" "$work/src/$file" || outcome "cannot run, no source $sources/$file" 3
done

# The mutation names a line of release 1.0. In another release it applies
# only where that line is unchanged, at the line it has moved to.
if [ -n "$mutation" ]; then
  edited=$(sed -n 's/^# edits: //p' "$mutation")
  [ -f "$work/src/$edited" ] || outcome "cannot run, $mutation edits '$edited', which is not a source" 3
  script=$(python3 - "$mutation" "$edited" "$sources/$edited" <<'PYTHON'
import difflib, re, sys
lines = [l for l in open(sys.argv[1]) if not l.startswith("#") and l.strip()]
match = re.match(r"^(\d+)(s.*)$", lines[0].rstrip("\n")) if len(lines) == 1 else None
if not match:
    sys.exit("one addressed substitution expected in %s" % sys.argv[1])
frozen = open(sys.argv[2]).readlines()
release = open(sys.argv[3]).readlines()
line = int(match.group(1)) - 1
for tag, a0, a1, b0, b1 in difflib.SequenceMatcher(None, frozen, release, autojunk=False).get_opcodes():
    if tag == "equal" and a0 <= line < a1:
        print("%d%s" % (line - a0 + b0 + 1, match.group(2)))
        sys.exit(0)
sys.exit("line %d of %s is changed in %s" % (line + 1, sys.argv[2], sys.argv[3]))
PYTHON
  ) || outcome "cannot run, the mutation has no place in $sources/$edited" 3
  sed -e "$script" "$sources/$edited" > "$work/src/$edited"
  cmp -s "$sources/$edited" "$work/src/$edited" && outcome "cannot run, $mutation changed nothing in $sources/$edited" 3
  diff "$sources/$edited" "$work/src/$edited" > "$work/mutation.diff"
fi

# ---------------------------------------------------------------- vectors
# The release's own generator and model give the expected results
python3 $cases/reset_sweep.py --model "$sources/model" --out "$work/run/tb/vectors" > "$work/vectors.log" 2>&1 \
  || outcome "cannot run, reset_sweep.py failed, see $work/vectors.log" 3
cp "$sources"/tb/vectors/reset.stim.hex "$sources"/tb/vectors/reset.expect.hex "$work/run/tb/vectors/" \
  || outcome "cannot run, no reset vectors in $sources/tb/vectors" 3

# ---------------------------------------------------------------- bench
# The bench of release 1.0 reads tb/vectors/ from where it runs, so it serves every release
sims=$(for file in $files; do echo "$work/src/$file"; done)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --Mdir "$work/obj" --top-module segment_engine_tb -o bench -j "${THREADS:-4}" \
    models/*.sv tb/clock_gate_cell.sv $sims $cases/tile_reset_check.sv $cases/credit_drop_count.sv \
    tb/segment_engine_tb.sv > "$work/build.log" 2>&1 \
  || outcome "cannot run, the bench does not build, see $work/build.log" 3

# ---------------------------------------------------------------- runs
failed=""
for run in "test=reset_sweep +seed=1" "test=reset_sweep +seed=2" "test=reset_sweep +seed=3" "test=reset"; do
  log=$work/$(echo "$run" | tr -d '+ =').log
  (cd "$work/run" && timeout 120 ../obj/bench +$run) > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$log" || grep -q "%Error\|^FAIL\|^BENCH FAIL" "$log"; then
    first=$(grep -m 1 "%Error\|^FAIL\|^BENCH FAIL" "$log" | sed 's/segment_engine_tb\.dut\.//g')
    failed=${failed:-"+$run: ${first:-exit $status, no BENCH PASS}"}
  fi
done
[ -n "$failed" ] && outcome "failed, $failed" 1

# Each tile must have had a credit dropped by a reset in the sweep, or the
# runs did not reach the case that the credit rule is for
counts=$(cat "$work"/testreset_sweepseed*.log | sed -n 's/^reset_ports: .*u_tile_register_\([a-z]*\)\..*: \([0-9]*\) credits dropped.*/\1 \2/p' \
         | awk '{ n[$1] += $2 } END { for (t in n) printf "%s %d, ", t, n[t] }')
for tile in nw sw ne se; do
  echo "$counts" | grep -q "$tile [1-9]" || outcome "failed, no credit of tile $tile met a reset (${counts:-no counts})" 1
done
outcome "passed, credits dropped in reset: ${counts%, }" 0
