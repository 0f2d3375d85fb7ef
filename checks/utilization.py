#!/usr/bin/env python3
# ============================================================================
# utilization.py : cell and macro area over a level's core
# ============================================================================
"""Usage: utilization.py --tile-floorplan-def DEF --tile-routed-def DEF --tile-lef LEF...
                         --tile-target PCT --tile-tolerance PCT
                         --top-def DEF --top-lef LEF... --top-free-high PCT

The tile is judged at its floorplan, after the taps and the scan flop swap,
and its routed figure is printed beside it. The core is the die outline (a
rectilinear polygon) cut to the box of the placement rows. Filler and decap
cells are left out of the area. Prints one line 'CHECK utilization:
PASS|FAIL figure' and exits 0 on a pass, 1 on a miss or on input that cannot
be read.
"""

import argparse
import re
import sys

import klayout.db as db

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


class CheckError(Exception):
    """Input that the check cannot read."""


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise CheckError("no macro sizes in %s" % " ".join(paths))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    points = [tuple(int(value) for value in pair.split())
              for pair in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    outline = db.Polygon([db.Point(x, y) for x, y in points])

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError("%s has no rows" % path)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no COMPONENTS" % path)
    components = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError("unparsed component: %s" % entry.strip()[:80])
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components.append((words[1], words[2], placed.groups() if placed else None))
    return scale, outline, rows, components


def measure(def_file, lefs):
    """Utilization of cells and macros over the core, and of cells alone over
    the core that the macros leave free, in percent."""
    sizes = read_sizes(lefs)
    scale, outline, rows, components = read_def(def_file)

    # A row statement gives its origin only: its height is the pitch
    # between rows, and its width the sites times their step
    heights = sorted({int(y) for _, y, _, _, _, _ in rows})
    if len(heights) < 2:
        raise CheckError("fewer than two rows in %s" % def_file)
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    row_box = db.Box()
    for x, y, count_x, _, step_x, _ in rows:
        x, y = int(x), int(y)
        row_box += db.Box(x, y, x + int(count_x) * int(step_x), y + pitch)

    # Rows stop at the macros and, in the rectangular top, leave out the
    # channels between tiles, so the core spans the placed macros too
    for _, master, placed in components:
        if placed is None or "_ASAP7_" in master or master not in sizes:
            continue
        x, y, orient = int(placed[0]), int(placed[1]), placed[2]
        width, height = (round(size * scale) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        row_box += db.Box(x, y, x + width, y + height)
    core = db.Region(outline) & db.Region(row_box)
    core_area = core.area() / scale ** 2
    if core_area <= 0:
        raise CheckError("empty core in %s" % def_file)
    corners = sum(polygon.num_points() for polygon in core.each())

    cells = macros = 0.0
    unknown = set()
    for _, master, _ in components:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if "_ASAP7_" in master:
            cells += width * height
        else:
            macros += width * height
    if unknown:
        raise CheckError("no LEF size for %s" % ", ".join(sorted(unknown)[:5]))
    free = core_area - macros
    if free <= 0:
        raise CheckError("macros cover the core of %s" % def_file)
    return 100.0 * (cells + macros) / core_area, 100.0 * cells / free, core_area, corners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-floorplan-def", required=True)
    parser.add_argument("--tile-routed-def", required=True)
    parser.add_argument("--tile-lef", nargs="+", required=True)
    parser.add_argument("--tile-target", type=float, required=True)
    parser.add_argument("--tile-tolerance", type=float, required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-lef", nargs="+", required=True)
    parser.add_argument("--top-free-high", type=float, required=True)
    args = parser.parse_args()

    try:
        tile, _, tile_core, _ = measure(args.tile_floorplan_def, args.tile_lef)
        routed, _, routed_core, _ = measure(args.tile_routed_def, args.tile_lef)
        top, top_free, top_core, top_corners = measure(args.top_def, args.top_lef)
    except (OSError, CheckError, ValueError) as error:
        print("CHECK utilization: FAIL cannot run: %s" % error)
        return 1

    # Both tile figures must come from one core, or they are two layouts
    failures = []
    if abs(routed_core - tile_core) > 0.01:
        failures.append("tile core %.0f um2 at the floorplan, %.0f um2 routed" % (tile_core, routed_core))
    if abs(tile - args.tile_target) > args.tile_tolerance:
        failures.append("tile floorplan outside %.0f +/- %.0f%%" % (args.tile_target, args.tile_tolerance))
    if top_free > args.top_free_high:
        failures.append("top cells over %.0f%% of the core free of macros" % args.top_free_high)
    figure = ("tile %.1f%% of %.0f um2 at the floorplan (%.0f +/- %.0f%%), %.1f%% routed; "
              "top %.1f%% of a %d-corner core of %.0f um2, "
              "its own cells %.1f%% of the core free of macros (at most %.0f%%); %s, %s, %s" % (
                  tile, tile_core, args.tile_target, args.tile_tolerance, routed,
                  top, top_corners, top_core, top_free, args.top_free_high,
                  args.tile_floorplan_def, args.tile_routed_def, args.top_def))
    if failures:
        print("CHECK utilization: FAIL %s; misses: %s" % (figure, "; ".join(failures)))
        return 1
    print("CHECK utilization: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
