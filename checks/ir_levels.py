#!/usr/bin/env python3
# ============================================================================
# ir_levels.py : static drop of tile and top added per rail
# ============================================================================
"""Usage: ir_levels.py --tile-ir DIR --top-ir DIR --tile-report JSON --top-report JSON
                       --top-def DEF --tile-lef LEF --tile-module NAME
                       --placements NAME... --rails RAIL... --supply VOLTS --limit PCT
                       [--table FILE]

Each IR folder holds RAIL.voltage.csv (one row per instance terminal: the
instance, terminal, layer, x and y in um, and the node voltage) and RAIL.log,
whose 'Supply voltage' line gives the voltage that the analysis held at the
rail's sources. Each sign-off report gives the die that its run analysed,
which must be the die of the layouts named here. Prints a table and one line 'CHECK ir_levels: PASS|FAIL
figure', and exits 0 on a pass, 1 on a miss or on input that cannot be read.
"""

import argparse
import csv
import json
import re
import sys

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

# Orientations that turn the tile by a quarter, so its width runs up the die
TURNED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    """Input that the check cannot read."""


def read_supply(path):
    with open(path) as handle:
        found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", handle.read(), re.M)
    if not found:
        raise CheckError("%s has no supply voltage" % path)
    return float(found.group(1))


def read_voltages(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or tuple(column.strip() for column in header) != COLUMNS:
            raise CheckError("%s: unexpected header %s" % (path, header))
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                instance, terminal, layer, x, y, voltage = row
                rows.append((instance, terminal, layer, float(x), float(y), float(voltage)))
            except ValueError:
                raise CheckError("%s line %d unparsed: %s" % (path, number, ",".join(row)[:80]))
    if not rows:
        raise CheckError("%s holds no nodes" % path)
    return rows


def drop_of(voltage, supply):
    """Drop in volts below a supply rail, or above a ground rail."""
    return supply - voltage if supply > 0 else voltage - supply


def read_rail(folder, rail):
    supply = read_supply("%s/%s.log" % (folder, rail))
    rows = read_voltages("%s/%s.voltage.csv" % (folder, rail))
    return supply, rows


def read_tile_size(path, module):
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif macro == module and words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
    raise CheckError("%s has no SIZE of %s" % (path, module))


def read_die(path):
    """Width and height in um of the box around a DEF's die outline."""
    scale = None
    with open(path) as handle:
        for line in handle:
            units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if not points or scale is None:
                    break
                xs, ys = zip(*points)
                return (max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale
    raise CheckError("%s has no UNITS and DIEAREA" % path)


def same_die(report, die, what):
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "die_width_um" not in figures or "die_height_um" not in figures:
        raise CheckError("%s gives no die size" % report)
    analysed = (figures["die_width_um"], figures["die_height_um"])
    if max(abs(a - b) for a, b in zip(analysed, die)) > 0.001:
        raise CheckError("%s analysed a %.3f x %.3f um die, %s is %.3f x %.3f um" % (
            report, analysed[0], analysed[1], what, die[0], die[1]))


def read_placements(path, module, names):
    """Outline (x0, y0, x1, y1) in um of each named instance of the module."""
    outlines = {}
    scale = None
    entry = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if scale is None:
                units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
                continue
            found = entry.match(line)
            if found and found.group(2) == module:
                name, _, x, y, orientation = found.groups()
                outlines[name] = (int(x) / scale, int(y) / scale, orientation)
            elif line.startswith("END COMPONENTS"):
                break
    missing = [name for name in names if name not in outlines]
    if scale is None or missing:
        raise CheckError("%s places no %s %s" % (path, module, " ".join(missing) or "(no UNITS)"))
    return outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-ir", required=True)
    parser.add_argument("--top-ir", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-module", required=True)
    parser.add_argument("--placements", nargs="+", required=True)
    parser.add_argument("--rails", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    try:
        width, height = read_tile_size(args.tile_lef, args.tile_module)

        # Drops of another layout than the one named would be judged at the
        # wrong places, so both sign-off runs must have analysed these dies
        same_die(args.tile_report, (width, height), args.tile_lef)
        same_die(args.top_report, read_die(args.top_def), args.top_def)

        placed = read_placements(args.top_def, args.tile_module, args.placements)
        outlines = {}
        for name in args.placements:
            x, y, orientation = placed[name]
            across, up = (height, width) if orientation in TURNED else (width, height)
            outlines[name] = (x, y, x + across, y + up)

        lines = []
        failures = []
        worst = {}
        for rail in args.rails:
            tile_supply, tile_rows = read_rail(args.tile_ir, rail)
            top_supply, top_rows = read_rail(args.top_ir, rail)

            # The tile's own run holds its pins at the supply, so its worst
            # node is its share of the drop at any placement
            outside = [row for row in tile_rows if not (0 <= row[3] <= width and 0 <= row[4] <= height)]
            if outside:
                raise CheckError("%s node of %s at %.3f %.3f lies outside the %.3f x %.3f um tile" % (
                    rail, outside[0][0], outside[0][3], outside[0][4], width, height))
            tile_node = max(tile_rows, key=lambda row: drop_of(row[5], tile_supply))
            tile_drop = drop_of(tile_node[5], tile_supply)

            # The top draws each tile's current at the middle of the tile's
            # M6 supply straps, and its node file gives one node for each tile
            # terminal, at the middle of the central strap. That drop is what
            # the tile's pins lose before the tile's own.
            for name in args.placements:
                x0, y0, x1, y1 = outlines[name]
                nodes = [row for row in top_rows if row[0] == name and row[1] == rail]
                if not nodes:
                    raise CheckError("%s/%s.voltage.csv has no %s node of %s" % (args.top_ir, rail, rail, name))
                stray = [row for row in nodes if not (x0 <= row[3] <= x1 and y0 <= row[4] <= y1)]
                if stray:
                    raise CheckError("%s node of %s at %.3f %.3f lies outside its outline" % (
                        rail, name, stray[0][3], stray[0][4]))
                top_drop = max(drop_of(row[5], top_supply) for row in nodes)

                tile_pct = 100.0 * tile_drop / args.supply
                top_pct = 100.0 * top_drop / args.supply
                total = tile_pct + top_pct
                lines.append("%-4s  %-10s  %5.2f%% %5.1f mV  %5.2f%% %5.1f mV  %5.2f%%  %5.2f%%" % (
                    rail, name, tile_pct, 1000 * tile_drop, top_pct, 1000 * top_drop, total, args.limit))
                if total > args.limit:
                    failures.append("%s at %s %.2f%%" % (rail, name, total))
                if rail not in worst or total > worst[rail][0]:
                    worst[rail] = (total, name, tile_pct, top_pct)
    except (OSError, CheckError, ValueError, StopIteration, json.JSONDecodeError) as error:
        print("CHECK ir_levels: FAIL cannot run: %s" % error)
        return 1

    header = ("%-4s  %-10s  %-15s  %-15s  %-6s  %-6s" % ("rail", "placement", "tile drop", "top drop", "sum", "limit"))
    table = [header, "-" * len(header)] + lines
    print("\n".join(table))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(table) + "\n")

    figure = "%s, in percent of %.2f V (limit %.0f%% per rail); drops from %s and %s" % (
        ", ".join("%s %.2f%% at %s (tile %.2f%% + top %.2f%%)" % (rail, total, name, tile_pct, top_pct)
                  for rail, (total, name, tile_pct, top_pct) in worst.items()),
        args.supply, args.limit, args.tile_ir, args.top_ir)
    if failures:
        print("CHECK ir_levels: FAIL %s; misses: %s" % (figure, "; ".join(failures)))
        return 1
    print("CHECK ir_levels: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
