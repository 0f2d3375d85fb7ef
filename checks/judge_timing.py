#!/usr/bin/env python3
# ============================================================================
# judge_timing.py : flat slack and clock insertion against their limits
# ============================================================================
"""Usage: judge_timing.py flat_timing|clock_tree --need CORNER-MODE,... [--srams N] [--table FILE] SUMMARY...

Reads the summaries that checks/flat_timing.tcl writes, one for each session.
The clock tree check also prints the clock figures of each tile placement as
a table, and writes it to FILE. Prints one line 'CHECK NAME: PASS|FAIL
figure' and exits 0 on a pass and 1 on a miss, a missing session or a line
it cannot read.

The flat timing check also needs every SRAM macro timed with at least the
SRAM derate of the Block Implementation Plan, section 3.2 (10% early and
late at every corner): each session measures the factor on one
clock-to-output arc of each macro, and names the number of macros, which
must be N where --srams is given.
"""

import argparse
import sys


# The SRAM derate that every macro must be timed with, and the rounding of
# the measured factor (arcs are read to 0.01 ps)
SRAM_LATE = 1.10
SRAM_EARLY = 0.90
SRAM_ROUNDING = 0.001


class CheckError(Exception):
    """A session that cannot be judged."""


def read_summary(path):
    figures = {"crossing": [], "placement": [], "sram_derate": []}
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
                elif key in ("sinks", "unclocked", "unannotated", "edge_nets", "srams"):
                    figures[key] = int(words[1])
                elif key in ("insertion_max", "insertion_min"):
                    figures[key] = (float(words[1]), words[2])
                elif key == "crossing":
                    figures[key].append((words[1], words[2], float(words[3]), words[4], words[5]))
                elif key == "sram_derate":
                    figures[key].append((words[1], float(words[2]), float(words[3]), words[4]))
                    if len(words) != 5:
                        raise IndexError
                elif key == "placement":
                    figures[key].append({
                        "tile": words[1], "clock_pin": float(words[2]), "sinks": int(words[3]),
                        "unclocked": int(words[4]), "min": float(words[5]), "max": float(words[6]),
                        "mean": float(words[7]), "ungated_min": float(words[8]),
                        "ungated_max": float(words[9]), "pin": words[10]})
                else:
                    raise CheckError("%s: unknown line '%s'" % (path, line.strip()))
            except (IndexError, ValueError):
                raise CheckError("%s: unparsed line '%s'" % (path, line.strip()))
    needed = ["corner", "mode", "parasitics", "netlists", "setup_wns", "setup_tns", "hold_wns",
              "sinks", "unclocked", "unannotated", "edge_nets", "insertion_max", "insertion_min", "srams"]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise CheckError("%s lacks %s" % (path, ", ".join(missing)))
    return figures


def source_note(sessions):
    first = sessions[0]
    netlists = " and ".join(first["netlists"])
    return "parasitics of the %s (%d nets across a tile edge joined at the tile's pins), netlists %s" % (
        first["parasitics"], first["edge_nets"], netlists)


def judge_sram_derate(session, where, srams):
    """Misses of the SRAM derate in one session, and its least factors."""
    failures = []
    measured = session["sram_derate"]
    if session["srams"] == 0 or len(measured) != session["srams"]:
        failures.append("SRAM derate measured on %d of %d SRAMs at %s" % (len(measured), session["srams"], where))
    if srams is not None and session["srams"] != srams:
        failures.append("%d SRAMs at %s, %d expected" % (session["srams"], where, srams))
    weak = [item for item in measured
            if item[1] < SRAM_LATE - SRAM_ROUNDING or item[2] > SRAM_EARLY + SRAM_ROUNDING]
    if weak:
        failures.append("%d of %d SRAMs timed below the 10%% derate at %s (%s)" % (
            len(weak), len(measured), where,
            ", ".join("%s %s late %.3f early %.3f" % (name, cell, late, early)
                      for name, late, early, cell in weak[:3]) + (", ..." if len(weak) > 3 else "")))
    return failures


def judge_flat(sessions, srams=None):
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
        failures.extend(judge_sram_derate(session, where, srams))
    crossings = [(slack, tile, kind, start, end, session["corner"], session["mode"])
                 for session in sessions for tile, kind, slack, start, end in session["crossing"]]
    edge = []
    for kind in ("setup", "hold"):
        found = [item for item in crossings if item[2] == kind]
        if found:
            slack, tile, _, start, end, corner, mode = min(found)
            edge.append("%s %.1f ps at %s %s (%s to %s)" % (kind, slack, corner, mode, start, end))
    measured = [item for session in sessions for item in session["sram_derate"]]
    derate = "none measured"
    if measured:
        derate = "late %.3f to %.3f, early %.3f to %.3f" % (
            min(item[1] for item in measured), max(item[1] for item in measured),
            min(item[2] for item in measured), max(item[2] for item in measured))
    figure = ("setup WNS %.1f ps TNS %.1f ps at %s %s, hold WNS %.1f ps at %s %s; across a tile edge: %s; "
              "SRAM derate on %d SRAMs: %s; %s") % (
        setup["setup_wns"], setup["setup_tns"], setup["corner"], setup["mode"],
        hold["hold_wns"], hold["corner"], hold["mode"], ", ".join(edge),
        max(session["srams"] for session in sessions), derate, source_note(sessions))
    return failures, figure


def placement_table(sessions):
    header = "%-8s  %-10s  %9s  %6s  %7s  %7s  %7s  %7s  %12s" % (
        "session", "placement", "clock pin", "sinks", "min", "max", "mean", "skew", "ungated skew")
    lines = [header, "-" * len(header)]
    for session in sessions:
        for record in session["placement"]:
            lines.append("%-8s  %-10s  %9.1f  %6d  %7.1f  %7.1f  %7.1f  %7.1f  %12.1f" % (
                "%s-%s" % (session["corner"], session["mode"]), record["tile"], record["clock_pin"],
                record["sinks"], record["min"], record["max"], record["mean"], record["max"] - record["min"],
                record["ungated_max"] - record["ungated_min"]))
    lines.append("Arrivals in ps: at the tile's clock pin (read at its first load inside the tile), and")
    lines.append("over the registers, clock gates and SRAM clock pins inside the placement; the ungated")
    lines.append("skew leaves out the clock gates, whose clock pins lie ahead of their registers.")
    return lines


def judge_clocks(sessions, insertion_limit, skew_limit, placements):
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
        recorded = [record["tile"] for record in session["placement"]]
        if sorted(recorded) != sorted(placements):
            failures.append("placement records %s at %s" % (" ".join(recorded) or "none", session["corner"]))
        for record in session["placement"]:
            if record["unclocked"]:
                failures.append("%d sinks unclocked inside %s at %s" % (record["unclocked"], record["tile"], session["corner"]))
    spread = []
    for session in sessions:
        records = session["placement"]
        if records:
            spread.append("%s clock pins %.1f..%.1f ps" % (
                session["corner"], min(record["clock_pin"] for record in records),
                max(record["clock_pin"] for record in records)))
    figure = "%s over %d sinks (limits %.0f and %.0f ps); by placement: %s; %s" % (
        ", ".join(parts), sessions[0]["sinks"], insertion_limit, skew_limit, ", ".join(spread) or "none",
        source_note(sessions))
    return failures, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat_timing", "clock_tree"])
    parser.add_argument("--need", required=True, help="sessions, comma separated")
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--placements", default="", help="tile placements, comma separated")
    parser.add_argument("--table")
    parser.add_argument("--srams", type=int, help="SRAM macros of both levels")
    parser.add_argument("summaries", nargs="*")
    args = parser.parse_intermixed_args()

    try:
        sessions = [read_summary(path) for path in args.summaries]
        found = {"%s-%s" % (session["corner"], session["mode"]) for session in sessions}
        missing = [name for name in args.need.split(",") if name not in found]
        if missing:
            raise CheckError("no session for %s" % ", ".join(missing))
        if args.check == "flat_timing":
            failures, figure = judge_flat(sessions, args.srams)
        else:
            if not args.placements:
                raise CheckError("no tile placements named")
            failures, figure = judge_clocks(sessions, args.insertion_limit, args.skew_limit,
                                            args.placements.split(","))
            table = placement_table(sessions)
            print("\n".join(table))
            if args.table:
                with open(args.table, "w") as handle:
                    handle.write("\n".join(table) + "\n")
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
