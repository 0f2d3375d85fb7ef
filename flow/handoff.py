# ============================================================================
# handoff.py : hand-off views with their manifest
# ============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys


class HandoffError(Exception):
    """An input that is missing, unreadable or from another layout."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git"] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError("git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def tree_state():
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    untracked = [line for line in git("status", "--porcelain").splitlines() if line.startswith("??")]
    if not changed and not untracked:
        return commit, "clean"
    state = "not clean: %d tracked files changed" % len(changed)
    if changed:
        state += " (%s)" % ", ".join(line[3:] for line in changed)
    return commit, state + ", %d untracked" % len(untracked)


def parse_pair(text, separator, count, option):
    fields = text.split(separator, count - 1)
    if len(fields) != count or not all(fields):
        raise HandoffError("%s '%s' needs %d fields" % (option, text, count))
    return fields


# ---------------------------------------------------------------- extraction corners
def extraction_corners(rules):
    """Number of process corners (density models) in an extraction rules file."""
    if not os.path.isfile(rules):
        raise HandoffError("extraction rules %s are missing" % rules)
    models = set()
    with open(rules) as handle:
        for line in handle:
            match = re.match(r"^DensityModel\s+(\d+)\s*$", line)
            if match:
                models.add(int(match.group(1)))
    if not models:
        raise HandoffError("no DensityModel in %s" % rules)
    return len(models)


# ---------------------------------------------------------------- sign-off runs
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")


def read_signoff(level, folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise HandoffError("sign-off report %s of %s is missing" % (report, level))
    with open(report) as handle:
        data = json.load(handle)
    ir = data.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise HandoffError("%s has no static drop (check ir)" % report)
    rails = []
    for item in ir["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise HandoffError("%s: unparsed drop '%s'" % (report, item["text"]))
        rail = item["name"].split("/", 1)[1]
        log = os.path.join(folder, "ir", rail + ".log")
        if not os.path.isfile(log):
            raise HandoffError("drop log %s is missing" % log)
        rails.append({"rail": rail, "status": item["status"], "percent": float(match.group(1)),
                      "limit": float(match.group(2)), "millivolts": float(match.group(3)),
                      "where": match.group(4), "log": log})
    if not rails:
        raise HandoffError("%s has no drop item of any rail" % report)
    power = data.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise HandoffError("%s has no power figure" % report)
    return {"level": level, "report": report, "verdict": data.get("verdict", ""), "power": power,
            "inputs": data.get("inputs", {}), "rails": rails, "notes": ir.get("notes", [])}


def write_drop(run, folder):
    os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
    path = os.path.join(folder, "static_ir.txt")
    with open(path, "w") as handle:
        handle.write("Static IR drop of %s, from %s (verdict %s)\n" % (run["level"], run["report"], run["verdict"]))
        for note in run["notes"]:
            handle.write("note: %s\n" % note)
        handle.write("power: %.1f mW, the sign-off's figure of the workload\n" % run["power"])
        handle.write("\n%-5s %8s %8s %9s  %-6s %s\n" % ("Rail", "Drop %", "Limit %", "Drop mV", "Status", "Worst point"))
        for rail in run["rails"]:
            handle.write("%-5s %8.3f %8.1f %9.2f  %-6s %s\n" % (
                rail["rail"], rail["percent"], rail["limit"], rail["millivolts"], rail["status"], rail["where"]))
            shutil.copyfile(rail["log"], os.path.join(folder, "ir", rail["rail"] + ".log"))
    return path


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views and write their manifest.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", action="append", default=[], help="LEVEL:VIEW:SCOPE:SOURCE:NAME")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=FOLDER of its sign-off run")
    parser.add_argument("--copy-of", action="append", default=[], help="COPY=ORIGINAL, copies that must be equal")
    parser.add_argument("--verdict", action="append", default=[], help="a file holding one 'CHECK NAME: ...' line")
    parser.add_argument("--rules", required=True, help="extraction rules of the kit")
    parser.add_argument("--note", action="append", default=[], help="a line for the manifest")
    parser.add_argument("--committed", action="append", default=[], help="COMMITTED=SOURCE, a committed copy of a view")
    args = parser.parse_args()

    try:
        commit, state = tree_state()
        corners = extraction_corners(args.rules)

        views = []
        for text in args.view:
            level, view, scope, source, name = parse_pair(text, ":", 5, "--view")
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                raise HandoffError("%s of %s is missing or empty: %s" % (view, level, source))
            views.append({"level": level, "view": view.replace("_", " "), "scope": scope.replace("_", " "), "source": source,
                          "path": os.path.join(level, name), "sha256": sha256(source)})

        # The flat checks read copies of the layouts, so each copy must still
        # equal the file that it was taken from
        for text in args.copy_of:
            copy, original = parse_pair(text, "=", 2, "--copy-of")
            for path in (copy, original):
                if not os.path.isfile(path):
                    raise HandoffError("%s is missing" % path)
            if sha256(copy) != sha256(original):
                raise HandoffError("%s is not %s: the flat checks ran on another layout (run make checks)" % (copy, original))

        # A sign-off run stands for the hand-off only where it read the layouts
        # and views handed off
        runs = []
        stale = []
        handed = {view["source"]: view["sha256"] for view in views}
        for text in args.signoff:
            level, folder = parse_pair(text, "=", 2, "--signoff")
            run = read_signoff(level, folder)
            for path, digest in sorted(run["inputs"].items()):
                if not os.path.isfile(path):
                    raise HandoffError("%s, read by the sign-off of %s, is missing" % (path, level))
                now = handed.get(path) or sha256(path)
                if now == digest:
                    continue
                if path in handed or path.startswith("build/"):
                    raise HandoffError("the sign-off of %s read another %s (run its sign-off again)" % (level, path))
                stale.append("%s (read by the sign-off of %s)" % (path, level))
            runs.append(run)

        committed = []
        for text in args.committed:
            copy, source = parse_pair(text, "=", 2, "--committed")
            if not os.path.isfile(copy):
                committed.append("%s is missing from the checkout" % copy)
            elif os.path.isfile(source) and sha256(copy) == sha256(source):
                committed.append("%s equals the view handed off" % copy)
            else:
                committed.append("%s differs from the view handed off" % copy)

        verdicts = []
        for path in args.verdict:
            lines = []
            if os.path.isfile(path):
                with open(path) as handle:
                    lines = [line.strip() for line in handle if line.startswith("CHECK ")]
            if len(lines) != 1 or not re.match(r"^CHECK [a-z_]+: (PASS|FAIL) ", lines[0]):
                raise HandoffError("%s holds no verdict line of a check" % path)
            verdicts.append(lines[0])

        # Copies and manifest
        for view in views:
            target = os.path.join(args.out, view["path"])
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if not (os.path.exists(target) and os.path.samefile(view["source"], target)):
                shutil.copyfile(view["source"], target)
            if sha256(target) != view["sha256"]:
                raise HandoffError("%s changed while it was copied" % view["source"])
        drops = []
        for run in runs:
            path = write_drop(run, os.path.join(args.out, run["level"]))
            drops.append({"level": run["level"], "view": "static IR drop", "scope": "VDD, VSS",
                          "source": run["report"], "path": os.path.relpath(path, args.out), "sha256": sha256(path)})
            for rail in run["rails"]:
                log = os.path.join(args.out, run["level"], "ir", rail["rail"] + ".log")
                drops.append({"level": run["level"], "view": "static IR drop log", "scope": rail["rail"],
                              "source": rail["log"], "path": os.path.relpath(log, args.out), "sha256": sha256(log)})
        rows = views + drops

        with open(os.path.join(args.out, "SHA256SUMS"), "w") as handle:
            for row in rows:
                handle.write("%s  %s\n" % (row["sha256"], row["path"]))

        with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
            handle.write("Presteigne-SBE hand-off views\n\n")
            handle.write("commit      %s\n" % commit)
            handle.write("tree        %s\n" % state)
            handle.write("written     %s\n" % datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"))
            if corners == 1:
                handle.write("parasitics  one SPEF for each level, which serves SS, TT and FF: the kit's extraction\n"
                             "            rules hold one process corner (%s), so the RC is\n"
                             "            the same at every corner\n" % args.rules)
            else:
                handle.write("parasitics  one SPEF for each level, which serves SS, TT and FF: the extraction takes\n"
                             "            the first of the %d process corners in %s\n" % (corners, args.rules))
            for note in args.note:
                handle.write("note        %s\n" % note)
            for run in runs:
                handle.write("sign-off    %s %s, %s\n" % (run["level"], run["verdict"] or "no verdict", run["report"]))
                for rail in run["rails"]:
                    handle.write("drop        %s %s %.3f%% (%.2f mV) against %.1f%%, %s\n" % (
                        run["level"], rail["rail"], rail["percent"], rail["millivolts"], rail["limit"], rail["status"]))
            for line in verdicts:
                handle.write("flat        %s\n" % line)
            for line in stale:
                handle.write("changed     %s since that run\n" % line)
            for line in committed:
                handle.write("committed   %s\n" % line)
            handle.write("\n%-64s  %-38s  %-18s  %-14s  %s\n" % ("sha256", "file", "view", "corner or mode", "taken from"))
            for row in rows:
                handle.write("%-64s  %-38s  %-18s  %-14s  %s\n" % (
                    row["sha256"], row["path"], row["view"], row["scope"], row["source"]))

    except (HandoffError, OSError, ValueError, KeyError) as error:
        print("handoff: %s" % error, file=sys.stderr)
        return 1

    print("handoff: %d files in %s, commit %s, tree %s" % (len(rows), args.out, commit[:12],
                                                          "clean" if state == "clean" else "not clean"))
    for line in stale:
        print("handoff: changed since its sign-off: %s" % line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
