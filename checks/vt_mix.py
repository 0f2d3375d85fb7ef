#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : share of SLVT cells at each level and assembled
# ============================================================================
"""Usage: vt_mix.py --tile NETLIST --top NETLIST --tile-module NAME --instances N --limit PCT

Counts the standard cells of each threshold flavour in both netlists, and in
the assembled design as the top's own cells plus N placements of the tile.
Taps, fillers and decaps carry no logic and are left out. Prints one line
'CHECK vt_mix: PASS|FAIL figure' and exits 0 on a pass, 1 otherwise.
"""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MACROS = re.compile(r"^fakeram")


class CheckError(Exception):
    """A netlist that the check cannot read."""


def count(path, tile_module):
    flavours = Counter()
    tiles = 0
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            flavour = FLAVOUR.search(cell)
            if flavour:
                if not PHYSICAL_ONLY.match(cell):
                    flavours[flavour.group(1)] += 1
            elif cell == tile_module:
                tiles += 1
            elif not MACROS.match(cell):
                raise CheckError("%s: cell %s has no threshold flavour" % (path, cell))
    if sum(flavours.values()) == 0:
        raise CheckError("%s: no standard cells" % path)
    return flavours, tiles


def share(flavours):
    return 100.0 * flavours["SL"] / sum(flavours.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile-module", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    try:
        tile, _ = count(args.tile, args.tile_module)
        top, placements = count(args.top, args.tile_module)
        if placements != args.instances:
            raise CheckError("%s places the tile %d times, not %d" % (args.top, placements, args.instances))
    except (OSError, CheckError) as error:
        print("CHECK vt_mix: FAIL cannot run: %s" % error)
        return 1

    assembled = top + Counter({flavour: number * placements for flavour, number in tile.items()})
    levels = [("tile", tile), ("top", top), ("assembled", assembled)]
    figure = ", ".join("%s %.1f%% of %d" % (name, share(flavours), sum(flavours.values()))
                       for name, flavours in levels)
    figure += " (LVT %d, RVT %d, SLVT %d assembled; limit %.0f%%) in %s and %s" % (
        assembled["L"], assembled["R"], assembled["SL"], args.limit, args.tile, args.top)
    over = [name for name, flavours in levels if share(flavours) > args.limit]
    if over:
        print("CHECK vt_mix: FAIL SLVT %s; over the limit: %s" % (figure, ", ".join(over)))
        return 1
    print("CHECK vt_mix: PASS SLVT %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
