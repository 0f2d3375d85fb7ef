#!/bin/bash
# ============================================================================
# simulate.sh : four-state simulation of a bench (poppy)
# ============================================================================
# Usage: tools/simulate.sh rtl|netlist LOG TOP [+define+NAME=VALUE] [+PLUSARG] FILE...
# A netlist runs with its cells' timing paths and checks off. The exit status
# is the simulator's, which is 1 on $error, $fatal or a failed assertion.

kind=$1
log=$2
top=$3
shift 3

options=(--top "$top" --seed 1)
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi

timeout "${SIMULATE_TIMEOUT:-900}" poppy sim "${options[@]}" "$@" > "$log" 2>&1
