#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power of one level by unit and class
# ============================================================================
# Reads one level's sign-off output folder (report.json, power/instances.tsv,
# power/power.tcl and the Liberty files it names, activity/activity.tcl,
# layout/final.def), the level's limits file and the RTL of its top module.
# Writes reStructuredText tables (LEVEL_*.inc) and LEVEL.json of the same
# numbers into the output folder.

import argparse
import gzip
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

TOLERANCE_MW = 0.005
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "wire_length_um"]
CLASSES = ["clock buffers and inverters", "clock gates", "flops", "combinational cells", "SRAMs", "tiles",
           "fill and tap"]
CLOCK_TREE = "clock tree"
OUTSIDE = "outside the units"


class BreakdownError(Exception):
    """An input that is missing, unreadable or that does not add up."""


def read_text(path):
    if not os.path.isfile(path):
        raise BreakdownError("%s is missing" % path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def unescape(name):
    return name.replace("\\", "")


def table(caption, header, rows):
    """An RST table directive with a caption, each column as wide as its widest cell."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. table:: " + caption, "", "   " + rule]
    for index, row in enumerate(cells):
        lines.append(("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip())
        if index == 0:
            lines.append("   " + rule)
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return "%.3f" % value


def percent(value, whole):
    return "%.1f" % (100.0 * value / whole) if whole else "-"


# ---------------------------------------------------------------- inputs
def read_units(rtl):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(rtl), flags=re.S)
    units = []
    for name in re.findall(r"\b(u_\w+)\s*\(", text):
        if name not in units:
            units.append(name)
    if not units:
        raise BreakdownError("%s instantiates no unit named u_*" % rtl)
    return units


def read_report(folder):
    try:
        report = json.loads(read_text(os.path.join(folder, "report.json")))
    except json.JSONDecodeError as error:
        raise BreakdownError("%s/report.json: %s" % (folder, error))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError("%s/report.json has no %s" % (folder, ", ".join(missing)))
    return report


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError("%s does not start with the expected header" % path)
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:6])
        except (ValueError, IndexError):
            raise BreakdownError("%s:%d: unparsed line: %s" % (path, number, line[:120]))
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-6:
            raise BreakdownError("%s:%d: unparsed line or parts not adding up: %s" % (path, number, line[:120]))
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage,
                                "liberty": total, "specified": 0.0}
    if not instances:
        raise BreakdownError("%s lists no instance" % path)
    return instances


LIBERTY_TOKEN = re.compile(r'^\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^")\s,]+)|^\s*direction\s*:\s*"?(\w+)'
                           r'|(clock_gating_integrated_cell)', re.M)


def read_liberty(folder):
    """Pin directions and kind (flop, gate, logic) of each cell in the sign-off's own Liberty list."""
    script = read_text(os.path.join(folder, "power", "power.tcl"))
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not found:
        raise BreakdownError("%s/power/power.tcl names no Liberty files" % folder)
    cells = {}
    for path in re.findall(r'"([^"]+)"', found.group(1)):
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(read_text(path)):
            group, name, direction, gating = match.group(1), match.group(2), match.group(3), match.group(4)
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "kind": "logic", "library": path})
            elif group in ("pin", "bus") and cell:
                pin = name
            elif group in ("ff", "latch") and cell and cell["kind"] == "logic":
                cell["kind"] = "flop"
            elif gating and cell:
                cell["kind"] = "gate"
            elif direction and cell and pin:
                cell["pins"][pin] = direction
    return cells


def clock_pin_energy(path, cell, pin):
    """Mean rise plus mean fall energy (pJ) of one Liberty pin's internal power."""
    text = read_text(path)
    start = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text, re.M)
    if not start:
        raise BreakdownError("%s has no cell %s" % (path, cell))
    body = text[start.end():]
    following = re.search(r"^\s*cell\s*\(", body, re.M)
    body = body[:following.start()] if following else body
    group = re.search(r"^\s*pin\s*\(\s*\"?%s\"?\s*\)(.*?)(?=^\s*(?:pin|bus)\s*\()" % re.escape(pin), body,
                      re.M | re.S)
    energy = 0.0
    for edge in ("rise_power", "fall_power"):
        found = re.search(r"%s\s*\([^)]*\)\s*\{.*?values\s*\(([^)]*)\)" % edge, group.group(1) if group else "",
                          re.S)
        values = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", found.group(1))] if found else []
        if not values:
            raise BreakdownError("%s: pin %s of cell %s has no %s table" % (path, pin, cell, edge))
        energy += sum(values) / len(values)
    return energy


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    applying = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if found and not applying:
            activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
        elif line.startswith("foreach {objects setter}") or applying:
            applying = True
        elif line.strip():
            raise BreakdownError("%s:%d: unparsed line: %s" % (path, number, line[:120]))
    if not activity:
        raise BreakdownError("%s sets no activity" % path)
    return activity


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(folder):
    """Connections of every net and the routed text of each, from the DEF's NETS section."""
    path = os.path.join(folder, "layout", "final.def")
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise BreakdownError("%s has no UNITS or NETS section" % path)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        body = match.group(2)
        head, _, rest = body.partition(" + ")
        pins = [(unescape(instance), unescape(pin)) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed = rest[rest.find("ROUTED"):] if "ROUTED" in rest else ""
        nets[unescape(match.group(1))] = {"pins": pins, "routed": routed}
    if not nets:
        raise BreakdownError("%s lists no nets" % path)
    return nets, int(units.group(1))


def wire_length(routed, dbu):
    length = 0
    for piece in re.split(r"\bNEW\b|\bROUTED\b", routed):
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        last = None
        for x, y in POINT.findall(piece):
            point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            if last:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return length / dbu


def read_limits(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError("%s: %s" % (path, error))
    specified = limits.get("power", {}).get("macro_mw")
    clocks = limits.get("timing", {}).get("clock")
    if not isinstance(specified, dict) or not clocks:
        raise BreakdownError("%s has no [power] macro_mw or [[timing.clock]]" % path)
    return specified, clocks[0]["name"]


# ---------------------------------------------------------------- netlist
class Level:
    def __init__(self, instances, liberty, nets, blocks, specified):
        self.instances = instances
        self.drivers, self.loads = {}, defaultdict(list)
        self.outputs, self.inputs = defaultdict(list), defaultdict(list)
        for name, instance in instances.items():
            cell = instance["cell"]
            if cell in blocks:
                instance["kind"] = "tile"
            elif cell in specified:
                instance["kind"] = "sram"
            elif re.match(r"(FILLER|DECAP|TAPCELL)", cell):
                instance["kind"] = "fill"
            elif cell in liberty:
                if re.fullmatch(r"macro\d+\.lib", os.path.basename(liberty[cell]["library"])):
                    raise BreakdownError("macro %s has no [power] macro_mw in the limits and no --block run" % cell)
                instance["kind"] = liberty[cell]["kind"]
            else:
                raise BreakdownError("cell %s of %s is in no Liberty file of the sign-off" % (cell, name))
        for net, entry in nets.items():
            for instance, pin in entry["pins"]:
                if instance == "PIN":
                    continue
                if instance not in instances:
                    raise BreakdownError("net %s reaches %s, which instances.tsv does not list" % (net, instance))
                cell = instances[instance]["cell"]
                direction = liberty.get(cell, {}).get("pins", {}).get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None and cell not in blocks:
                    raise BreakdownError("pin %s of cell %s has no direction in Liberty" % (pin, cell))
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                    self.outputs[instance].append((pin, net))
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))

    def fanout(self, instance):
        return [load for _, net in self.outputs[instance] for load in self.loads[net]]

    def fanin(self, instance):
        return [self.drivers[net] for _, net in self.inputs[instance] if net in self.drivers]


def trace_clock(level, nets, port):
    """Clock cells by depth from the port, through gates, and each sink's gate."""
    roots = [net for net, entry in nets.items() if ("PIN", port) in entry["pins"]]
    if len(roots) != 1:
        raise BreakdownError("the clock port %s is on %d nets of the DEF" % (port, len(roots)))
    depth, clock_nets, sinks = {}, {roots[0]: 0}, {}
    frontier = [(roots[0], 0, None)]
    while frontier:
        net, level_depth, gate = frontier.pop()
        for instance, pin in level.loads[net]:
            kind = level.instances[instance]["kind"]
            if kind in ("flop", "sram", "tile"):
                sinks[instance] = (gate, level_depth)
                continue
            if instance in depth:
                continue

            # A clock net that reached data logic would take the logic behind it into the tree
            if kind == "logic" and len(level.inputs[instance]) != 1:
                raise BreakdownError("clock net %s reaches logic cell %s" % (net, instance))
            if kind not in ("logic", "gate") or (kind == "gate" and pin != "CLK"):
                raise BreakdownError("clock net %s reaches pin %s of %s" % (net, pin, instance))
            depth[instance] = level_depth + 1
            for _, out in level.outputs[instance]:
                clock_nets[out] = level_depth + 1
                frontier.append((out, level_depth + 1, instance if kind == "gate" else gate))
    return depth, clock_nets, sinks


def attribute(level, units, clock_cells):
    """Share of each instance per unit: by name, else by the units that its logic reaches."""
    def named(instance):
        head = instance.split(".")[0]
        return head if head in units else None

    def endpoint(instance):
        kind = level.instances[instance]["kind"]
        return kind in ("flop", "gate", "sram", "tile") or instance in clock_cells or named(instance)

    memo = {}

    def reach(instance, step):
        key = (instance, step)
        if key in memo:
            return memo[key]
        memo[key] = set()
        found = set()
        for other, _ in (level.fanout(instance) if step == "forward" else level.fanin(instance)):
            if endpoint(other):
                if level.instances[other]["kind"] != "tile" and named(other):
                    found.add(named(other))
            else:
                found |= reach(other, step)
        memo[key] = found
        return found

    shares = {}
    for instance, entry in level.instances.items():
        if instance in clock_cells:
            shares[instance] = {CLOCK_TREE: 1.0}
        elif named(instance):
            shares[instance] = {named(instance): 1.0}
        elif entry["kind"] == "logic":
            found = reach(instance, "forward") or reach(instance, "backward")
            shares[instance] = {unit: 1.0 / len(found) for unit in found} if found else {OUTSIDE: 1.0}
        else:
            shares[instance] = {OUTSIDE: 1.0}
    return shares


def class_of(instance, entry, clock_cells):
    if instance in clock_cells:
        return CLASSES[0]
    return {"gate": CLASSES[1], "flop": CLASSES[2], "logic": CLASSES[3], "sram": CLASSES[4], "tile": CLASSES[5],
            "fill": CLASSES[6]}[entry["kind"]]


# ---------------------------------------------------------------- breakdown
def breakdown(arguments):
    report = read_report(arguments.signoff)
    figures = report["figures"]
    total = figures["power_mw"]
    units = read_units(arguments.rtl)
    specified, clock_port = read_limits(arguments.limits)
    instances = read_instances(arguments.signoff)
    empty = [unit for unit in units if not any(name.split(".")[0] == unit for name in instances)]
    if empty:
        raise BreakdownError("no instance of unit %s in instances.tsv" % ", ".join(empty))

    # hardened blocks at their own run's power
    blocks = {}
    notes = " ".join(report.get("checks", {}).get("power", {}).get("notes", []))
    for path in arguments.block:
        block = read_report(path)
        cell, block_power = block["top"], block["figures"]["power_mw"]
        noted = re.search(r"each %s counts with the ([\d.]+) mW of its own run" % re.escape(cell), notes)
        if not noted or abs(float(noted.group(1)) - block_power) > TOLERANCE_MW:
            raise BreakdownError("the sign-off's power check does not count %s at the %.3f mW of %s/report.json"
                                 % (cell, block_power, path))
        blocks[cell] = block_power
    for instance in instances.values():
        instance["specified"] = blocks.get(instance["cell"], specified.get(instance["cell"], 0.0))
        instance["total"] = instance["liberty"] + instance["specified"]

    # totals against the report
    sums = {part: sum(entry[part] for entry in instances.values()) for part in
            ("internal", "switching", "leakage", "specified", "total")}
    for part in ("internal", "switching", "leakage"):
        if abs(sums[part] - figures[part + "_power_mw"]) > TOLERANCE_MW:
            raise BreakdownError("%s power of instances.tsv is %.4f mW, report.json says %.4f mW"
                                 % (part, sums[part], figures[part + "_power_mw"]))
    groups = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                             "macro_power_mw"))
    if abs(sums["total"] - total) > TOLERANCE_MW or abs(groups - total) > TOLERANCE_MW:
        raise BreakdownError("totals do not reconcile: instances %.4f mW, groups %.4f mW, power_mw %.4f mW"
                             % (sums["total"], groups, total))
    macro = sum(entry["total"] for entry in instances.values() if entry["cell"] in specified or entry["cell"] in blocks)
    if abs(macro - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise BreakdownError("SRAMs and tiles come to %.4f mW, macro_power_mw is %.4f mW"
                             % (macro, figures["macro_power_mw"]))

    liberty = read_liberty(arguments.signoff)
    activity = read_activity(arguments.signoff)
    nets, dbu = read_def(arguments.signoff)
    level = Level(instances, liberty, nets, blocks, specified)
    depth, clock_nets, sinks = trace_clock(level, nets, clock_port)
    clock_cells = {name for name in depth if instances[name]["kind"] == "logic"}
    shares = attribute(level, units, clock_cells)

    # power by unit and by class
    rows = {unit: Counter() for unit in units + [CLOCK_TREE, OUTSIDE]}
    classes = {name: Counter() for name in CLASSES}
    for name, entry in instances.items():
        for unit, share in shares[name].items():
            for part in ("internal", "switching", "leakage", "specified", "total"):
                rows[unit][part] += share * entry[part]
            rows[unit]["cells"] += share
        counter = classes[class_of(name, entry, clock_cells)]
        for part in ("internal", "switching", "leakage", "specified", "total"):
            counter[part] += entry[part]
        counter["cells"] += 1
    for name, counters in (("units", rows), ("classes", classes)):
        if abs(sum(counter["total"] for counter in counters.values()) - total) > TOLERANCE_MW:
            raise BreakdownError("the %s do not add up to power_mw" % name)

    # flops and gates on the workload
    def density(pin):
        if pin not in activity:
            raise BreakdownError("the workload's activity has no pin %s" % pin)
        return activity[pin][0]

    cycles = density(clock_port) / 2
    flops = {unit: Counter() for unit in units + [OUTSIDE]}
    for name, entry in instances.items():
        if entry["kind"] != "flop":
            continue
        if name not in sinks:
            raise BreakdownError("flop %s is not on the clock tree of %s" % (name, clock_port))
        unit = next(iter(shares[name]))
        output = "%s.%s" % (name, level.outputs[name][0][0]) if level.outputs[name] else None
        counter = flops[unit]
        counter["flops"] += 1
        counter["gated"] += sinks[name][0] is not None
        counter["clocked"] += density(name + ".CLK") / 2
        counter["changes"] += density(output) if output else 0.0
        if sinks[name][0] is None:
            counter["ungated_clocked"] += density(name + ".CLK") / 2
            counter["ungated_changes"] += density(output) if output else 0.0
    gates = []
    for name in sorted(name for name, entry in instances.items() if entry["kind"] == "gate"):
        clocked = sum(1 for sink, (gate, _) in sinks.items() if gate == name and instances[sink]["kind"] == "flop")
        gates.append({"gate": name, "unit": next(iter(shares[name])), "cell": instances[name]["cell"],
                      "flops": clocked, "enabled": density(name + ".GCLK") / 2 / cycles,
                      "power_mw": instances[name]["total"]})

    # SRAMs on the workload
    def probability(pin):
        if pin not in activity:
            raise BreakdownError("the workload's activity has no pin %s" % pin)
        return activity[pin][1]

    srams = []
    for name in sorted(name for name, entry in instances.items() if entry["kind"] == "sram"):
        entry = instances[name]
        if name not in sinks:
            raise BreakdownError("SRAM %s is not on the clock tree of %s" % (name, clock_port))
        gate = sinks[name][0]
        wrapper = name.rpartition(".")[0]
        edges = density(name + ".clk") / cycles
        enabled = probability(name + ".ce_in")
        sram = {"sram": name, "unit": next(iter(shares[name])), "cell": entry["cell"], "gate": gate,
                "gating": "none" if gate is None else "own" if gate.startswith(wrapper + ".") else "tree",
                "enabled": enabled, "written": probability(name + ".we_in"), "edges": edges, "clocked": edges / 2,
                "clock_pj": clock_pin_energy(liberty[entry["cell"]]["library"], entry["cell"], "clk")}
        sram.update({part: entry[part] for part in ("internal", "switching", "leakage", "liberty", "specified")})
        srams.append(sram)

        # Both edges count in a pin's density, so a clock pin that follows the port has two per cycle
        if gate is not None and sram["clocked"] > enabled + 0.01:
            raise BreakdownError("SRAM %s behind clock gate %s is clocked in %.2f%% of cycles, more than 1 point above "
                                 "its ce_in share of %.2f%%" % (name, gate, 100 * sram["clocked"], 100 * enabled))
        if gate is None and abs(sram["clocked"] - 1.0) > 0.01:
            raise BreakdownError("SRAM %s has no clock gate but is clocked in %.2f%% of cycles, not the clock's 100%% "
                                 "within 1%% (ce_in share %.2f%%)" % (name, 100 * sram["clocked"], 100 * enabled))

    # clock tree by depth
    lengths = {net: wire_length(entry["routed"], dbu) for net, entry in nets.items()}
    if abs(sum(lengths.values()) - figures["wire_length_um"]) > 1.0:
        raise BreakdownError("the DEF's routes come to %.1f um, report.json's wire_length_um is %.1f um"
                             % (sum(lengths.values()), figures["wire_length_um"]))
    tree = defaultdict(Counter)
    for net, net_depth in clock_nets.items():
        tree[net_depth]["wire_um"] += lengths[net]
    masters = Counter()
    for name, cell_depth in depth.items():
        kind = "buffers" if name in clock_cells else "gates"
        tree[cell_depth][kind] += 1
        tree[cell_depth][kind + "_mw"] += instances[name]["total"]
        if name in clock_cells:
            masters[instances[name]["cell"]] += 1
            tree[cell_depth]["master " + instances[name]["cell"]] += 1
    for _, sink_depth in sinks.values():
        tree[sink_depth]["sinks"] += 1
    return {"level": report["name"], "verdict": report.get("verdict"), "figures": {name: figures[name] for name in FIGURES},
            "units": units, "rows": {unit: dict(counter) for unit, counter in rows.items()},
            "classes": {name: dict(counter) for name, counter in classes.items()},
            "flops": {unit: dict(counter) for unit, counter in flops.items()}, "gates": gates, "srams": srams,
            "cycles_per_s": cycles, "tree": {str(key): dict(value) for key, value in sorted(tree.items())},
            "masters": dict(masters), "sinks": len(sinks), "gated_sinks": sum(1 for gate, _ in sinks.values() if gate),
            "blocks": blocks, "specified": specified}


# ---------------------------------------------------------------- tables
def write_tables(result, arguments):
    prefix = os.path.join(arguments.out, arguments.prefix)
    figures = result["figures"]
    total = figures["power_mw"]
    level = result["level"]
    header = (".. Generated by flow/power_breakdown.py (make %s) from the sign-off of run %s, level %s (verdict %s).\n"
              ".. Do not edit: run the target again after a new sign-off.\n\n"
              % (arguments.target, arguments.run, level, result["verdict"]))
    files = {}

    # power by kind and by group
    specified = sum(counter["specified"] for name, counter in result["classes"].items() if name == "SRAMs")
    tiles = result["classes"]["tiles"].get("specified", 0.0)
    kinds = [("internal (Liberty)", figures["internal_power_mw"]), ("switching (Liberty)", figures["switching_power_mw"]),
             ("leakage (Liberty)", figures["leakage_power_mw"]), ("SRAMs, specified per instance", specified)]
    if result["blocks"]:
        kinds.append(("tiles, each at its own run's power", tiles))
    groups = [(name, figures[name + "_power_mw"]) for name in ("clock", "sequential", "combinational", "macro")]
    text = header
    for caption, rows in (("Power of %s by kind. The Liberty parts are the sums of the sign-off's instance power "
                           "at the typical corner, and all rows add up to power_mw."
                           % level, kinds),
                          ("Power of %s by the sign-off's groups (macro holds the SRAMs and tiles)." % level, groups)):
        body = [(name, mw(value), percent(value, total)) for name, value in rows]
        body.append(("total (power_mw)", mw(sum(value for _, value in rows)), percent(sum(v for _, v in rows), total)))
        text += table(caption, ["Part", "mW", "%"], body) + "\n"
    files["split"] = text

    # units and classes
    rule = ("Cells whose names carry a unit count to it. Every other logic cell is shared equally among the units "
            "of the flops, clock gates and SRAMs that its outputs reach first through logic, or, where it reaches "
            "none (tiles and ports stop the search), among the units of those that drive it. "
            "Clock buffers and inverters form the clock tree")
    parts = ["internal", "switching", "leakage", "specified", "total"]
    names = ["Internal", "Switching", "Leakage", "Specified", "Total mW"]
    for key, caption, order in (
            ("units", "Power of %s by unit. %s. The rows add up to power_mw." % (level, rule),
             result["units"] + [CLOCK_TREE, OUTSIDE]),
            ("classes", "Power of %s by cell class. Specified is the specification's figure of each SRAM and the "
                        "own run's power of each tile. The rows add up to power_mw." % level, CLASSES)):
        counters = result["rows" if key == "units" else "classes"]
        body = []
        for name in order:
            counter = counters[name]
            body.append([name, "%.0f" % counter.get("cells", 0)] + [mw(counter.get(part, 0.0)) for part in parts]
                        + [percent(counter.get("total", 0.0), total)])
        body.append(["total", "%.0f" % sum(c.get("cells", 0) for c in counters.values())]
                    + [mw(sum(c.get(part, 0.0) for c in counters.values())) for part in parts]
                    + [percent(sum(c.get("total", 0.0) for c in counters.values()), total)])
        files[key] = header + table(caption, ["Unit" if key == "units" else "Class", "Cells"] + names + ["%"], body)

    # flops on the workload
    body = []
    for unit in result["units"] + [OUTSIDE]:
        counter = result["flops"].get(unit, {})
        count = counter.get("flops", 0)
        if not count:
            continue
        clocked = counter["clocked"]
        ungated = counter.get("ungated_clocked", 0.0)
        body.append([unit, count, percent(counter["gated"], count), percent(clocked, count * result["cycles_per_s"]),
                     percent(clocked - counter["changes"], clocked),
                     percent(ungated - counter.get("ungated_changes", 0.0), ungated)])
    caption = ("Flops of %s on the sign-off workload. Gated is the share behind a clock gate, clocked the share of all "
               "flop-cycles in which the flop is clocked (half its clock pin density over the clock's cycles), and "
               "no change the share of clocked cycles in which neither Q nor QN toggles, of all flops and of the "
               "ungated ones." % level)
    files["flops"] = header + table(caption, ["Unit", "Flops", "Gated %", "Clocked %", "No change %",
                                              "Ungated no change %"], body)

    # clock gates
    body = [[gate["unit"], gate["gate"], gate["cell"], gate["flops"], "%.2f" % (100 * gate["enabled"]),
             "%.4f" % gate["power_mw"]] for gate in result["gates"]]
    caption = ("Clock gates of %s with the flops that each clocks and its enabled share of the workload's cycles "
               "(half the density of its gated clock over the clock's cycles)." % level)
    files["gate_list"] = header + table(caption, ["Unit", "Gate", "Cell", "Flops", "Enabled %", "mW"], body)
    families = defaultdict(list)
    for gate in result["gates"]:
        families[(gate["unit"], re.sub(r"\[\d+\]", "[*]", gate["gate"]))].append(gate)
    body = []
    for (unit, family), members in families.items():
        enabled = [100 * gate["enabled"] for gate in members]
        body.append([unit, family, len(members), sum(gate["flops"] for gate in members), "%.2f" % min(enabled),
                     "%.2f" % (sum(enabled) / len(enabled)), "%.2f" % max(enabled),
                     mw(sum(gate["power_mw"] for gate in members))])
    caption = ("Clock gates of %s by group, with their flops and the least, mean and greatest enabled share of the "
               "workload's cycles." % level)
    files["gates"] = header + table(caption, ["Unit", "Gates", "Count", "Flops", "Least %", "Mean %", "Greatest %",
                                              "mW"], body)

    # SRAMs on the workload
    body = []
    for sram in result["srams"]:
        body.append([sram["unit"], sram["sram"], sram["cell"], sram["gating"], "%.2f" % (100 * sram["enabled"]),
                     "%.2f" % (100 * sram["written"]), "%.3f" % sram["edges"], "%.3f" % sram["clock_pj"]]
                    + [mw(sram[part]) for part in ("internal", "switching", "leakage", "liberty", "specified")])
    srams = result["srams"]
    body.append(["total", len(srams), "-", "%d gated" % sum(1 for sram in srams if sram["gate"]), "-", "-", "-", "-"]
                + [mw(sum(sram[part] for sram in srams))
                   for part in ("internal", "switching", "leakage", "liberty", "specified")])
    caption = ("SRAMs of %s on the sign-off workload. Enabled and written are the shares of cycles with ce_in and "
               "we_in high, edges the clock pin's edges per clock cycle (2 where the pin follows the clock), and "
               "clock pJ the Liberty energy of one rise and one fall at the clock pin. Gate says whether the clock pin "
               "is driven through the SRAM's own clock gate, one in the tree, or none. Internal, switching and "
               "leakage are the Liberty power, specified the specification's figure of the instance." % level)
    files["srams"] = header + table(caption, ["Unit", "SRAM", "Cell", "Gate", "Enabled %", "Written %", "Edges",
                                              "Clock pJ", "Internal", "Switching", "Leakage", "Liberty mW",
                                              "Specified mW"], body)

    # clock tree
    body = []
    tree = result["tree"]
    for depth in sorted(tree, key=int):
        row = tree[depth]
        masters = ", ".join("%s %d" % (key[7:].replace("_ASAP7_75t", ""), value)
                            for key, value in sorted(row.items()) if key.startswith("master "))
        body.append([depth, row.get("buffers", 0), masters or "-", row.get("gates", 0), row.get("sinks", 0),
                     "%.0f" % row.get("wire_um", 0.0), mw(row.get("buffers_mw", 0.0)), mw(row.get("gates_mw", 0.0))])
    masters = ", ".join("%s %d" % (cell.replace("_ASAP7_75t", ""), count) for cell, count in sorted(result["masters"].items()))
    body.append(["total", sum(row.get("buffers", 0) for row in tree.values()), masters or "-",
                 sum(row.get("gates", 0) for row in tree.values()), sum(row.get("sinks", 0) for row in tree.values()),
                 "%.0f" % sum(row.get("wire_um", 0.0) for row in tree.values()),
                 mw(sum(row.get("buffers_mw", 0.0) for row in tree.values())),
                 mw(sum(row.get("gates_mw", 0.0) for row in tree.values()))])
    clock = sum(row.get("buffers_mw", 0.0) + row.get("gates_mw", 0.0) for row in tree.values())
    caption = ("Clock tree of %s by depth from the clock port, counted through clock gates. Wire is the routed length "
               "of the nets driven at that depth (depth 0 is the port's net), sinks are the flops, SRAMs and tiles "
               "on those nets. Buffers and gates together take %.3f mW, against the sign-off's clock_power_mw of "
               "%.3f mW." % (level, clock, figures["clock_power_mw"]))
    files["clock_tree"] = header + table(caption, ["Depth", "Buffers", "Masters", "Gates", "Sinks", "Wire um",
                                                   "Buffers mW", "Gates mW"], body)

    os.makedirs(arguments.out, exist_ok=True)
    for key, text in files.items():
        with open("%s_%s.inc" % (prefix, key), "w") as handle:
            handle.write(text)
    with open(prefix + ".json", "w") as handle:
        json.dump(dict(result, generator="flow/power_breakdown.py", run=arguments.run, target=arguments.target),
                  handle, indent=1, sort_keys=True)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off level by unit and cell class")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--rtl", required=True, help="the RTL file of the level's top module")
    parser.add_argument("--block", action="append", default=[], help="sign-off folder of a hardened block's own run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", required=True, help="name of the level in the output files (tile, top)")
    parser.add_argument("--run", required=True, help="the run record of the sign-off")
    parser.add_argument("--target", required=True, help="the make target, for the header line")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        result = breakdown(arguments)
        write_tables(result, arguments)
    except BreakdownError as error:
        print("power-breakdown: FAIL %s" % error, file=sys.stderr)
        return 1
    figures = result["figures"]
    print("power-breakdown: %s %.3f mW reconciled (%s)" % (result["level"], figures["power_mw"], arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
