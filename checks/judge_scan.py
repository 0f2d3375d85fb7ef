#!/usr/bin/env python3
# ============================================================================
# judge_scan.py : scan shift runs against the traced chains
# ============================================================================
"""Usage: judge_scan.py --status N --trace TRACE.log --run NAME=LOG...

Prints one line 'CHECK scan_shift: PASS|FAIL figure' and exits 0 on a pass,
1 when a chain is broken, a run failed or a log lacks its results.
"""

import argparse
import re
import sys

RESULT = re.compile(r"^scan_shift: chain (\d+) length (\d+) inverted (\d): (\d+) of (\d+) bits right")
MINIMUM_BITS = 256


def read_run(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = RESULT.match(line)
            if match:
                chain, length, inverted, right, compared = (int(value) for value in match.groups())
                chains[chain] = (length, inverted, right, compared)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--run", action="append", required=True)
    args = parser.parse_args()

    failures = []
    parts = []
    trace = ""
    try:
        with open(args.trace) as handle:
            trace = handle.read()
        failures.extend(line for line in trace.splitlines() if "cannot trace" in line)
        for item in args.run:
            name, path = item.split("=", 1)
            chains = read_run(path)
            if not chains:
                failures.append("%s: no chain results in %s" % (name, path))
                continue
            broken = [chain for chain, (_, _, right, compared) in sorted(chains.items())
                      if right != compared or compared < MINIMUM_BITS]
            if broken:
                failures.append("%s chains %s lose bits" % (name, ", ".join(str(chain) for chain in broken)))
            lengths = sorted({length for length, _, _, _ in chains.values()})
            inverted = sum(flag for _, flag, _, _ in chains.values())
            parts.append("%s %d chains of %s flops (%d inverting), %d bits each" % (
                name, len(chains), "/".join(str(length) for length in lengths), inverted,
                min(compared for _, _, _, compared in chains.values())))
    except (OSError, ValueError) as error:
        failures.append("cannot read: %s" % error)
    if args.status != 0 and not failures:
        failures.append("a trace or run exited with an error")

    netlists = "; ".join(line.split(",")[0].replace("scan chains: ", "") for line in trace.splitlines()
                         if line.startswith("scan chains: ") and "cannot" not in line)
    figure = "%s; netlists %s" % (", ".join(parts) or "no run", netlists or "untraced")
    if failures:
        print("CHECK scan_shift: FAIL %s; misses: %s" % (figure, "; ".join(failures)))
        return 1
    print("CHECK scan_shift: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
