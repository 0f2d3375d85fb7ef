#!/usr/bin/env python3
# ============================================================================
# judge_timing.py : flat slack and clock insertion against their limits
# ============================================================================
"""Usage: judge_timing.py flat_timing|clock_tree --need CORNER-MODE,... SUMMARY...

Reads the summaries that checks/flat_timing.tcl writes, one for each session.
Prints one line 'CHECK NAME: PASS|FAIL figure' and exits 0 on a pass and 1
on a miss, a missing session or a line it cannot read.
"""

import argparse
import sys


class CheckError(Exception):
    """A session that cannot be judged."""


def read_summary(path):
    figures = {"crossing": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key in ("corner", "mode"):
                    figures[key] = words[1]
                elif key == "parasitics":
                    figures[key] = " ".join(words[1:])
                elif key == "netlists":
                    figures[key] = words[1:]
                elif key in ("setup_wns", "setup_tns", "hold_wns"):
                    figures[key] = float(words[1])
                elif key in ("sinks", "unclocked", "unannotated", "edge_nets"):
                    figures[key] = int(words[1])
                elif key in ("insertion_max", "insertion_min"):
                    figures[key] = (float(words[1]), words[2])
                elif key == "crossing":
                    figures[key].append((words[1], words[2], float(words[3]), words[4], words[5]))
                else:
                    raise CheckError("%s: unknown line '%s'" % (path, line.strip()))
            except (IndexError, ValueError):
                raise CheckError("%s: unparsed line '%s'" % (path, line.strip()))
    needed = ["corner", "mode", "parasitics", "netlists", "setup_wns", "setup_tns", "hold_wns",
              "sinks", "unclocked", "unannotated", "edge_nets", "insertion_max", "insertion_min"]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise CheckError("%s lacks %s" % (path, ", ".join(missing)))
    return figures


def source_note(sessions):
    first = sessions[0]
    netlists = " and ".join(first["netlists"])
    return "parasitics of the %s (%d nets across a tile edge joined at the tile's pins), netlists %s" % (
        first["parasitics"], first["edge_nets"], netlists)


def judge_flat(sessions):
    failures = []
    setup = min(sessions, key=lambda session: session["setup_wns"])
    hold = min(sessions, key=lambda session: session["hold_wns"])
    for session in sessions:
        where = "%s %s" % (session["corner"], session["mode"])
        if session["setup_wns"] < 0:
            failures.append("setup %.1f ps (TNS %.1f ps) at %s" % (session["setup_wns"], session["setup_tns"], where))
        if session["hold_wns"] < 0:
            failures.append("hold %.1f ps at %s" % (session["hold_wns"], where))
        if session["unannotated"]:
            failures.append("%d loaded nets without parasitics at %s" % (session["unannotated"], where))
        if len(session["crossing"]) != 8:
            failures.append("tile-edge paths missing at %s" % where)
    crossings = [(slack, tile, kind, start, end, session["corner"], session["mode"])
                 for session in sessions for tile, kind, slack, start, end in session["crossing"]]
    edge = []
    for kind in ("setup", "hold"):
        found = [item for item in crossings if item[2] == kind]
        if found:
            slack, tile, _, start, end, corner, mode = min(found)
            edge.append("%s %.1f ps at %s %s (%s to %s)" % (kind, slack, corner, mode, start, end))
    figure = "setup WNS %.1f ps TNS %.1f ps at %s %s, hold WNS %.1f ps at %s %s; across a tile edge: %s; %s" % (
        setup["setup_wns"], setup["setup_tns"], setup["corner"], setup["mode"],
        hold["hold_wns"], hold["corner"], hold["mode"], ", ".join(edge), source_note(sessions))
    return failures, figure


def judge_clocks(sessions, insertion_limit, skew_limit):
    failures = []
    parts = []
    for session in sessions:
        latest, latest_pin = session["insertion_max"]
        earliest, _ = session["insertion_min"]
        skew = latest - earliest
        parts.append("%s insertion %.1f ps skew %.1f ps" % (session["corner"], latest, skew))
        if session["sinks"] == 0 or session["unclocked"]:
            failures.append("%d of %d sinks unclocked at %s" % (session["unclocked"], session["sinks"], session["corner"]))
        if latest >= insertion_limit:
            failures.append("insertion %.1f ps at %s (%s)" % (latest, session["corner"], latest_pin))
        if skew >= skew_limit:
            failures.append("skew %.1f ps at %s" % (skew, session["corner"]))
        if session["unannotated"]:
            failures.append("%d loaded nets without parasitics at %s" % (session["unannotated"], session["corner"]))
    figure = "%s over %d sinks (limits %.0f and %.0f ps); %s" % (
        ", ".join(parts), sessions[0]["sinks"], insertion_limit, skew_limit, source_note(sessions))
    return failures, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat_timing", "clock_tree"])
    parser.add_argument("--need", required=True, help="sessions, comma separated")
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("summaries", nargs="*")
    args = parser.parse_intermixed_args()

    try:
        sessions = [read_summary(path) for path in args.summaries]
        found = {"%s-%s" % (session["corner"], session["mode"]) for session in sessions}
        missing = [name for name in args.need.split(",") if name not in found]
        if missing:
            raise CheckError("no session for %s" % ", ".join(missing))
        if args.check == "flat_timing":
            failures, figure = judge_flat(sessions)
        else:
            failures, figure = judge_clocks(sessions, args.insertion_limit, args.skew_limit)
    except (OSError, CheckError) as error:
        print("CHECK %s: FAIL cannot run: %s" % (args.check, error))
        return 1

    if failures:
        print("CHECK %s: FAIL %s; misses: %s" % (args.check, figure, "; ".join(failures)))
        return 1
    print("CHECK %s: PASS %s" % (args.check, figure))
    return 0


if __name__ == "__main__":
    sys.exit(main())
