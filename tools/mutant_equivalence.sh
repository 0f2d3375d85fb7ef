#!/bin/bash
# ============================================================================
# mutant_equivalence.sh : gatesyn and eqcheck trial of one mutant
# ============================================================================
#
# usage: mutant_equivalence.sh NAME WORK MUTATION.sed|control
# Environment: MUTANT_TOP, MUTANT_SOURCES, MUTANT_SDC, MUTANT_SYNTH_SCRIPT,
# MUTANT_BLACKBOXES, MUTANT_REFERENCE (sources of the reference, by default
# MUTANT_SOURCES), SYNTH_LIBS, SYNTH_MACRO_LIBS, SYNTH_DONT_USE, THREADS,
# EQ_BUDGET_S
#
# Prints one line with the outcome and exits 0 (proved equal), 1 (shown
# different), 2 (undecided) or 3 (the trial could not run).
set -uo pipefail

name=$1
work=$2
mutation=$3
root=$(pwd -P)

cannot_run() {
  echo "$name: cannot run, $1" | tee "$work/outcome"
  exit 3
}

rm -rf "$work"
mkdir -p "$work/src" "$work/synth"

# ---------------------------------------------------------------- mutated copy
for source in $MUTANT_SOURCES; do
  mkdir -p "$work/src/$(dirname "$source")"
  cp "$source" "$work/src/$source" || cannot_run "no source $source"
done

if [ "$mutation" != control ]; then
  [ -f "$mutation" ] || cannot_run "no mutation file $mutation"
  edited=$(sed -n 's/^# edits: //p' "$mutation")
  [ -f "$work/src/$edited" ] || cannot_run "$mutation edits '$edited', which is not a source of $MUTANT_TOP"
  sed -f "$mutation" "$edited" > "$work/src/$edited"
  if cmp -s "$edited" "$work/src/$edited"; then
    cannot_run "$mutation changed nothing in $edited"
  fi
  diff "$edited" "$work/src/$edited" > "$work/mutation.diff"
fi

# ---------------------------------------------------------------- synthesis of the copy
(
  cd "$work/src" || exit 1
  SYNTH_TOP=$MUTANT_TOP SYNTH_SOURCES="$MUTANT_SOURCES" SYNTH_SDC=$root/$MUTANT_SDC \
  SYNTH_OUT=../synth/synth.v SYNTH_STAGES=../synth/stages SYNTH_REPORTS=../synth/reports \
  SYNTH_BLACKBOXES="${MUTANT_BLACKBOXES:-}" SYNTH_THREADS=$THREADS \
  gatesyn --run-record ../synth/run.json "$root/$MUTANT_SYNTH_SCRIPT" > ../synth/synth.log 2>&1
) || cannot_run "synthesis failed, see $work/synth/synth.log"

# ---------------------------------------------------------------- proof against the unmutated RTL
# The reference is written from the project's own sources, never the copy.
# A release trial names the sources of the earlier release instead.
EQ_LIBS="$SYNTH_LIBS $SYNTH_MACRO_LIBS" EQ_BLACKBOXES="${MUTANT_BLACKBOXES:-}" EQ_TRACE=1 \
  "$root/tools/equivalence.sh" "$MUTANT_TOP" "$work/synth/synth.v" "$work/synth/stages" \
  "$work/proof" ${MUTANT_REFERENCE:-$MUTANT_SOURCES} > "$work/proof.log" 2>&1
status=$?

# ---------------------------------------------------------------- outcome
report=$(realpath -m "$work/proof/report.json")
[ -f "$report" ] || cannot_run "eqcheck exit $status and no report, see $work/proof.log"

summary=$(python3 - "$report" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
wall = report.get("resources", {}).get("wall_s") or 0
print("%.0f" % wall)
differences = report.get("comparison", {}).get("differences") or []
outputs = sorted({d.get("golden") for d in differences if d.get("golden")})
frames = [d.get("frames") for d in differences if d.get("frames") is not None]
if outputs:
    print("at %s%s" % (", ".join(outputs[:4]), " in frame %d" % min(frames) if frames else ""))
else:
    print(report.get("why") or report.get("hints") or "")
PYTHON
) || cannot_run "unreadable report $report"
wall=$(sed -n 1p <<< "$summary")
detail=$(sed -n 2p <<< "$summary" | cut -c1-200)

case $status in
  0) line="proved equal ($wall s)";;
  1) line="shown different ($wall s), $detail";;
  2) line="undecided ($wall s of a ${EQ_BUDGET_S:-1800} s budget), $detail";;
  *) cannot_run "eqcheck exit $status, see $work/proof.log";;
esac

echo "$name: $line" | tee "$work/outcome"
exit "$status"
