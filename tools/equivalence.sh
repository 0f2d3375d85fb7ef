#!/bin/bash
# ============================================================================
# equivalence.sh : eqcheck proof of a layout netlist against the RTL
# ============================================================================
#
# usage: equivalence.sh TOP NETLIST STAGES WORK SOURCES...
# Environment: EQ_LIBS (Liberty files, macros included), THREADS, EQ_BUDGET_S,
# EQ_RESET_CYCLES (cycles for which rst_n is held low), EQ_BLACKBOXES (modules
# kept as boxes in the reference), EQ_TRACE (1 writes the waves of a difference),
# EQ_SCAN (0 for a design without scan ports; EQ_RESET_CYCLES=0 for one
# without rst_n)
#
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so every path is resolved and the inputs go one folder below it.
# Scan is held off (scan_en = 0) and the scan outputs, which the RTL ties
# low, are taken off both designs.
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
shift 4
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done

libs=()
lib_args=()
for lib in $EQ_LIBS; do
  libs+=("'$(realpath "$lib")'")
  lib_args+=(--lib "$(realpath "$lib")")
done

rm -rf "$work"
mkdir -p "$work/in"

box_args=()
for box in ${EQ_BLACKBOXES:-}; do
  box_args+=(--blackbox "$box")
done

scan=${EQ_SCAN:-1}
scan_args=()
if [ "$scan" = 1 ]; then
  scan_args=(--remove-port scan_out)
fi

# ---------------------------------------------------------------- reference
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${scan_args[@]}" \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# ---------------------------------------------------------------- candidate
# The scan outputs become inner wires of a copy of the netlist
if [ "$scan" != 1 ]; then
  cp "$netlist" "$work/in/net.v"
else
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equivalence: no scan_out declaration in %s" % source)
open(target, "w").write(text)
PYTHON
fi

cp -r "$stages" "$work/in/stages"

# ---------------------------------------------------------------- job
scan_line=""
if [ "$scan" = 1 ]; then
  scan_line=$'constants: {scan_en: 0}\n'
fi
reset_lines=""
if [ "${EQ_RESET_CYCLES:-16}" != 0 ]; then
  reset_lines=$'reset: {rst_n: 0}\n'"reset_cycles: ${EQ_RESET_CYCLES:-16}"$'\n'
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
${scan_line}${reset_lines}ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQ_BUDGET_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ "${EQ_TRACE:-0}" = 1 ]; then
  echo "trace_vcd: 'trace.vcd'" >> "$work/job.yaml"
fi

# ---------------------------------------------------------------- proof
# Only exit 0 is a proof; 2 (no answer) fails like 1 (a difference)
cd "$work"
eqcheck --config job.yaml
