#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed tile against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py --def PLACED.def --setup SETUP.tcl --lef FILE...
                          [--level tile|top|rect|compact] [--floorplan-def FLOORPLAN.def]

Exits 0 when every check passes, 1 when one fails, 2 when a check cannot run.
"""

import argparse
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- targets
UTILIZATION_PCT = 52.0       # at the floorplan, after taps and the scan swap
UTILIZATION_TOLERANCE = 1.0
SCAN_CHAINS = 4
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
MIN_SRAM_HALO_UM = 1.0
MIN_PIN_CHANNEL_UM = 6.0
EDGE_TOLERANCE_UM = 0.05     # one M4 track step, which puts the SRAM pins on tracks
CLOCK_PIN_WINDOW_UM = 1.0
PIN_GROUPS = ["dispatch_", "result_", "scan_"]
NORTH_ROW = {"weight_store": ("fakeram_256x64", 4), "scale_store": ("fakeram7_128x64", 1)}
SOUTH_ROW = {"row_buffer": ("fakeram_256x64", 4)}        # unit settings name the instances
NORTH_ORIENT = "N"           # R0: read data pins at the bottom, facing the array
SOUTH_ORIENT = "FS"          # MX: read data pins at the top, facing the array
SCAN_FLOP = re.compile(r"^SDFH")
SRAM = re.compile(r"^fakeram")
TILE_MASTER = "multiply_tile"
MAX_TILE_CHANNEL_UM = 12.0

# Rectangular top: tiles by name and orientation, the bin store's columns,
# the pins of each edge, and the layers
RECT_TILES = {"u_tile_nw": ("west", "north", "N"), "u_tile_sw": ("west", "south", "FS"),
              "u_tile_ne": ("east", "north", "FN"), "u_tile_se": ("east", "south", "S")}
RECT_STORE_ORIENT = {"west": "FN", "east": "N"}
RECT_NORTH_PINS = re.compile(r"^(clk|seg_in_)")
RECT_SOUTH_PINS = re.compile(r"^(res_out_|rst_n|scan_)")
PLAIN_CHANNEL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RECT_TOP_LAYER = "M7"
RECT_SUPPLY_LAYER = "M9"

# Compact top: the rectangle's tiles, pins and layers, with the bin store's
# columns back to back and each macro turned by its column and row
COMPACT_STORE_ORIENT = {("west", "north"): "N", ("west", "south"): "FS",
                        ("east", "north"): "FN", ("east", "south"): "S"}
COMPACT_MAX_DIE_UM2 = 100000.0

# No supply strap or via may stand within the M4 end spacing of the signal
# wires that end at an SRAM's pin edge: this far into the macro from its pin
# edge, and this far out into the pin channel
STRAP_KEEPOUT_INSIDE_UM = 0.35
STRAP_KEEPOUT_OUTSIDE_UM = 0.05
STRAP_LAYER = "M5"
M4_VIA = re.compile(r"^via_?(3_?4|4_?5)", re.I)      # vias that land on M4
PASS_THROUGH = re.compile(r"^(BUF|HB)")


class CheckError(Exception):
    """A check that cannot run."""


# ---------------------------------------------------------------- readers
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size of each macro and cell, and the direction of each pin."""
    sizes = {}
    directions = defaultdict(dict)
    pin_spans = defaultdict(list)
    for path in paths:
        macro = None
        pin = None
        site = None
        use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and macro is None and site:
                    sizes["site"] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    use = "SIGNAL"
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin:
                    use = words[1].rstrip(";")
                elif words[0] == "RECT" and macro and pin and use == "SIGNAL":
                    pin_spans[macro].append((float(words[1]), float(words[3])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    directions["pin_spans"] = pin_spans
    return sizes, directions


def statements(text, section):
    """The '- ... ;' statements of one DEF section, as token lists."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError("DEF has no %s section" % section)
    body = match.group(1)
    result = []
    for item in re.split(r";\s*\n", body):
        tokens = item.split()
        if tokens and tokens[0] == "-":
            result.append(tokens[1:])
    return result


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError("DEF has no UNITS line")
    scale = float(units.group(1))
    design["scale"] = scale
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise CheckError("DEF has no rectangular DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError("DEF has no rows")
    design["rows"] = rows

    components = {}
    for tokens in statements(text, "COMPONENTS"):
        name, master = tokens[0], tokens[1]
        placed = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, tokens[index + 5], token)
        components[name] = (master, placed)
    design["components"] = components

    pins = {}
    for tokens in statements(text, "PINS"):
        name = tokens[0]
        info = {"net": tokens[tokens.index("NET") + 1] if "NET" in tokens else None,
                "use": tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL",
                "layers": [], "rect": None, "at": None}
        for index, token in enumerate(tokens):
            if token == "LAYER":
                info["layers"].append(tokens[index + 1])
                if info["rect"] is None:
                    info["rect"] = [int(tokens[index + k]) / scale for k in (3, 4, 7, 8)]
            if token in ("PLACED", "FIXED", "COVER") and info["at"] is None:
                info["at"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
        pins[name] = info
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for tokens in statements(text, "NETS"):
        name = tokens[0]
        members = []
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            members.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        nets[name] = members
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED") and position + 1 < len(tokens):
                routed_layers.add(tokens[position + 1])
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = set()
    special_wires = []
    special_vias = []
    for tokens in statements(text, "SPECIALNETS"):
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(tokens):
                special_layers.add(tokens[position + 1])
                wire, via = read_special_segment(tokens, position + 1, scale)
                if wire:
                    special_wires.append(wire)
                if via:
                    special_vias.append(via)
    design["special_layers"] = special_layers
    design["special_wires"] = special_wires
    design["special_vias"] = special_vias
    return design


def read_special_segment(tokens, start, scale):
    """One segment of a special net: (layer, width, points) for a wire and
    (name, x, y) for a via at its last point."""
    layer, width = tokens[start], int(tokens[start + 1]) / scale
    points = []
    via = None
    index = start + 2
    while index < len(tokens) and tokens[index] not in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
        if tokens[index] == "(":
            coordinates = []
            for value in tokens[index + 1:index + 3]:
                coordinates.append(points[-1][len(coordinates)] if value == "*" else int(value) / scale)
            points.append(tuple(coordinates))
            index += 4
            continue
        if points and tokens[index] not in ("+", "SHAPE", "STRIPE", "COREWIRE", "FOLLOWPIN", "RING", "BLOCKWIRE",
                                            "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "MASK"):
            via = (tokens[index], points[-1][0], points[-1][1])
        index += 1
    wire = (layer, width, points) if len(points) >= 2 else None
    return wire, via


# ---------------------------------------------------------------- geometry
def box(component, sizes):
    master, placed = component
    if placed is None:
        return None
    x, y, orient, _ = placed
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, sizes):
    boxes = []
    height = sizes["site"][1] * design["scale"]
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        boxes.append((x, y, x + count_x * step_x, y + height))
    scale = design["scale"]
    return (min(b[0] for b in boxes) / scale, min(b[1] for b in boxes) / scale,
            max(b[2] for b in boxes) / scale, max(b[3] for b in boxes) / scale)


# ---------------------------------------------------------------- checks
def utilization(design, sizes):
    core = core_box(design, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, placed) in design["components"].items():
        if master not in sizes:
            raise CheckError("no LEF size for %s" % master)
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    return 100.0 * used / core_area, core


def check_utilization(design, floorplan, sizes, settings):
    placed, core = utilization(design, sizes)
    percent, _ = utilization(floorplan, sizes)
    failures = []
    if abs(float(settings.get("core_utilization", 0)) * 100.0 - UTILIZATION_PCT) > 0.01:
        failures.append("setting core_utilization is %s, target %.2f" % (settings.get("core_utilization"), UTILIZATION_PCT / 100))
    if abs(percent - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        failures.append("utilization %.2f%% at the floorplan, outside %.0f%% +/- %.0f" % (
            percent, UTILIZATION_PCT, UTILIZATION_TOLERANCE))
    return failures, "utilization %.2f%% at the floorplan, %.2f%% placed, of a %.3f x %.3f um core" % (
        percent, placed, core[2] - core[0], core[3] - core[1])


def macros(design, sizes):
    return {name: comp for name, comp in design["components"].items()
            if comp[0].startswith("fakeram")}


def check_macro_rows(design, sizes, settings):
    core = core_box(design, sizes)
    found = macros(design, sizes)
    failures = []
    for rows, orient, edge in ((NORTH_ROW, NORTH_ORIENT, "north"), (SOUTH_ROW, SOUTH_ORIENT, "south")):
        for unit, (master, count) in rows.items():
            prefix = settings.get(unit)
            if prefix is None:
                raise CheckError("setup names no instance for the %s" % unit)
            members = [name for name, comp in found.items() if name.startswith(prefix + ".") and comp[0] == master]
            if len(members) != count:
                failures.append("%d %s SRAMs under %s, expected %d" % (len(members), master, unit, count))
            for name in members:
                placed = found[name][1]
                if placed is None:
                    failures.append("%s is not placed" % name)
                    continue
                if placed[2] != orient:
                    failures.append("%s has orientation %s, expected %s" % (name, placed[2], orient))
                if placed[3] not in ("FIXED", "FIRM"):
                    failures.append("%s is %s, not fixed" % (name, placed[3]))
                bounds = box(found[name], sizes)
                if edge == "north" and not 0 <= core[3] - bounds[3] < EDGE_TOLERANCE_UM:
                    failures.append("%s top %.3f is not on the core's north edge %.3f" % (name, bounds[3], core[3]))
                if edge == "south" and not 0 <= bounds[1] - core[1] < EDGE_TOLERANCE_UM:
                    failures.append("%s bottom %.3f is not on the core's south edge %.3f" % (name, bounds[1], core[1]))
    return failures, "%d SRAMs in rows" % len(found)


def check_keepouts(design, sizes, settings):
    core = core_box(design, sizes)
    halo = float(settings.get("sram_halo", 0))
    channel = float(settings.get("sram_channel", 0))
    failures = []
    if halo < MIN_SRAM_HALO_UM:
        failures.append("setting sram_halo %.2f um below %.2f" % (halo, MIN_SRAM_HALO_UM))
    if channel < MIN_PIN_CHANNEL_UM:
        failures.append("setting sram_channel %.2f um below %.2f" % (channel, MIN_PIN_CHANNEL_UM))
    found = {name: box(comp, sizes) for name, comp in macros(design, sizes).items()}
    for name, bounds in found.items():
        if bounds is None:
            continue
        if bounds[0] < core[0] or bounds[1] < core[1] or bounds[2] > core[2] or bounds[3] > core[3]:
            failures.append("%s lies outside the core" % name)
        keepout = (bounds[0] - halo, bounds[1] - halo, bounds[2] + halo, bounds[3] + halo)
        west = (bounds[0] - channel + 0.001, bounds[1], bounds[0], bounds[3])
        if west[0] < core[0]:
            failures.append("%s has no %.1f um pin channel inside the core" % (name, channel))
        for other, other_bounds in found.items():
            if other != name and other_bounds and overlap(other_bounds, keepout):
                failures.append("%s lies in the keep-out of %s" % (other, name))
            if other != name and other_bounds and overlap(other_bounds, west):
                failures.append("%s blocks the pin channel of %s" % (other, name))
    intruders = 0
    for cell, comp in design["components"].items():
        if comp[0].startswith("fakeram") or comp[1] is None:
            continue
        bounds = box(comp, sizes)
        for name, macro_bounds in found.items():
            if macro_bounds and overlap(bounds, (macro_bounds[0] - halo, macro_bounds[1] - halo,
                                                 macro_bounds[2] + halo, macro_bounds[3] + halo)):
                intruders += 1
                if intruders <= 5:
                    failures.append("cell %s lies in the keep-out of %s" % (cell, name))
    if intruders > 5:
        failures.append("%d cells in SRAM keep-outs in all" % intruders)
    return failures, "halo %.1f um, pin channel %.1f um" % (halo, channel)


def pin_edge(name, component, sizes, directions):
    """The x of an SRAM's pin edge and the side (-1 west, 1 east) on which
    the macro lies beyond it."""
    master, placed = component
    spans = directions["pin_spans"].get(master)
    if not spans:
        raise CheckError("no signal pins of %s in the LEF" % master)
    width = sizes[master][0]
    if max(high for _, high in spans) < width / 2:
        local_west = True
    elif min(low for low, _ in spans) > width / 2:
        local_west = False
    else:
        raise CheckError("%s has signal pins on both sides" % master)
    x, _, orient, _ = placed
    if orient in ("E", "W", "FE", "FW"):
        raise CheckError("%s is turned %s" % (name, orient))
    mirrored = orient in ("FN", "S")
    west = local_west != mirrored
    return (x, 1) if west else (x + width, -1)


def check_strap_keepouts(design, sizes, settings, directions):
    failures = []
    bands = []
    for name, component in design["components"].items():
        if not SRAM.match(component[0]):
            continue
        if component[1] is None:
            failures.append("%s is not placed" % name)
            continue
        edge, inward = pin_edge(name, component, sizes, directions)
        reach = sorted((edge - inward * STRAP_KEEPOUT_OUTSIDE_UM, edge + inward * STRAP_KEEPOUT_INSIDE_UM))
        bounds = box(component, sizes)
        bands.append((name, (reach[0], bounds[1], reach[1], bounds[3])))
    if not bands:
        raise CheckError("no SRAMs in the DEF")
    straps = [wire for wire in design["special_wires"] if wire[0] == STRAP_LAYER]
    if not straps:
        raise CheckError("no %s supply straps in the DEF" % STRAP_LAYER)
    for name, band in bands:
        hits = 0
        for layer, width, points in straps:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shape = (min(x0, x1) - width / 2, min(y0, y1), max(x0, x1) + width / 2, max(y0, y1))
                if overlap(shape, band):
                    hits += 1
                    if hits == 1:
                        failures.append("%s strap at x %.3f..%.3f lies within the pin-edge keep-out %.3f..%.3f of %s"
                                        % (layer, shape[0], shape[2], band[0], band[2], name))
        for via, x, y in design["special_vias"]:
            if M4_VIA.match(via) and band[0] <= x <= band[2] and band[1] <= y <= band[3]:
                hits += 1
                if hits == 1:
                    failures.append("supply via %s at (%.3f, %.3f) lies within the pin-edge keep-out of %s" % (via, x, y, name))
    return failures, "%d SRAM pin edges clear of %s straps and supply vias (%.2f um inside, %.2f um outside)" % (
        len(bands), STRAP_LAYER, STRAP_KEEPOUT_INSIDE_UM, STRAP_KEEPOUT_OUTSIDE_UM)


def check_tile_channels(design, sizes, settings):
    tiles = {name: box(component, sizes) for name, component in design["components"].items()
             if component[0] == TILE_MASTER}
    if len(tiles) != 4 or None in tiles.values():
        raise CheckError("expected four placed tiles, found %d" % len(tiles))
    failures = []
    gaps = []
    for name, bounds in tiles.items():
        above = [other for other in tiles.values() if other is not bounds and other[1] >= bounds[3]
                 and other[0] < bounds[2] and bounds[0] < other[2]]
        if above:
            gap = min(other[1] for other in above) - bounds[3]
            gaps.append(gap)
            if gap > MAX_TILE_CHANNEL_UM:
                failures.append("channel of %.3f um above %s, at most %.1f" % (gap, name, MAX_TILE_CHANNEL_UM))
    if len(gaps) != 2:
        failures.append("found %d tile pairs, expected 2" % len(gaps))
    return failures, "channels between the tiles of each pair %s um" % "/".join("%.3f" % gap for gap in sorted(gaps))


def check_pins(design, sizes, settings):
    die = design["die"]
    failures = []
    signal = {name: info for name, info in design["pins"].items() if info["use"] not in ("POWER", "GROUND")}
    if not signal:
        raise CheckError("DEF has no signal pins")
    positions = {}
    for name, info in signal.items():
        if info["at"] is None or info["rect"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        right = info["at"][0] + max(info["rect"][0], info["rect"][2])
        if abs(right - die[2]) > 0.01:
            failures.append("pin %s at x %.3f is not on the spine (east) edge x %.3f" % (name, right, die[2]))
        positions[name] = info["at"][1]
    middle = (die[1] + die[3]) / 2.0
    if "clk" not in positions:
        failures.append("no clock pin clk")
    elif abs(positions["clk"] - middle) > CLOCK_PIN_WINDOW_UM:
        failures.append("clk at y %.3f, more than %.1f um from the middle %.3f" % (positions["clk"], CLOCK_PIN_WINDOW_UM, middle))
    spans = {}
    for prefix in PIN_GROUPS:
        members = [y for name, y in positions.items() if name.startswith(prefix)]
        if not members:
            failures.append("no pins of interface %s" % prefix)
            continue
        spans[prefix] = (min(members), max(members))
    for name, y in positions.items():
        group = next((prefix for prefix in PIN_GROUPS if name.startswith(prefix)), None)
        for prefix, (low, high) in spans.items():
            if prefix != group and low <= y <= high:
                failures.append("pin %s lies among the %s pins" % (name, prefix))
    return failures, "%d signal pins" % len(signal)


def check_scan_chains(design, sizes, settings, directions):
    failures = []
    if int(settings.get("scan_chains", 0)) != SCAN_CHAINS:
        failures.append("setting scan_chains is %s, target %d" % (settings.get("scan_chains"), SCAN_CHAINS))
    components = design["components"]
    driver = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
                continue
            master = components.get(component, (None,))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver[net] = (component, pin)
    pin_net = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            pin_net[(component, pin)] = net
    scan_flops = {name for name, comp in components.items() if SCAN_FLOP.match(comp[0])}
    if not scan_flops:
        failures.append("no scan flops in the design")
    seen = defaultdict(int)
    lengths = []
    for chain in range(SCAN_CHAINS):
        out_net = design["pins"].get("scan_out[%d]" % chain, {}).get("net")
        if out_net is None:
            failures.append("no port scan_out[%d]" % chain)
            continue
        net = out_net
        length = 0
        for _ in range(len(components) + 1):
            source = driver.get(net)
            if source is None:
                failures.append("chain %d: net %s has no driver" % (chain, net))
                break
            component, pin = source
            if component == "PIN":
                if pin != "scan_in[%d]" % chain:
                    failures.append("chain %d starts at %s" % (chain, pin))
                break
            master = components[component][0]
            if SCAN_FLOP.match(master) and pin == "QN":
                seen[component] += 1
                length += 1
                net = pin_net.get((component, "SI"))
            elif PASS_THROUGH.match(master):
                net = pin_net.get((component, "A"))
            else:
                failures.append("chain %d: %s (%s) pin %s drives the chain" % (chain, component, master, pin))
                break
            if net is None:
                failures.append("chain %d: %s has an open input" % (chain, component))
                break
        lengths.append(length)
    missing = scan_flops - set(seen)
    repeated = [name for name, count in seen.items() if count > 1]
    if missing:
        failures.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if repeated:
        failures.append("%d scan flops in more than one chain" % len(repeated))
    return failures, "chains of %s flops, %d scan flops" % ("/".join(str(n) for n in lengths), len(scan_flops))


def check_layers(design, sizes, settings):
    failures = []
    top = LAYERS.index(TOP_LAYER)
    for key in ("min_signal_layer", "max_signal_layer", "min_clock_layer", "max_clock_layer", "pin_layer"):
        layer = settings.get(key)
        if layer not in LAYERS or LAYERS.index(layer) > top:
            failures.append("setting %s is %s, outside M1-%s" % (key, layer, TOP_LAYER))
    for name, info in design["pins"].items():
        for layer in info["layers"]:
            if layer not in LAYERS or LAYERS.index(layer) > top:
                failures.append("pin %s on %s" % (name, layer))
        if info["use"] in ("POWER", "GROUND") and SUPPLY_PIN_LAYER not in info["layers"]:
            failures.append("supply pin %s not on %s" % (name, SUPPLY_PIN_LAYER))
    for layer in design["special_layers"] | design["routed_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > top:
            failures.append("wires on %s" % layer)
    return failures, "signal and supply wires within M1-%s" % TOP_LAYER


# ---------------------------------------------------------------- rectangular top
def tile_boxes(design, sizes):
    tiles = {name: box(component, sizes) for name, component in design["components"].items()
             if component[0] == TILE_MASTER}
    if sorted(tiles) != sorted(RECT_TILES) or None in tiles.values():
        raise CheckError("expected the placed tiles %s, found %s" % (", ".join(sorted(RECT_TILES)), ", ".join(sorted(tiles))))
    return tiles


def spine_span(design, sizes):
    tiles = tile_boxes(design, sizes)
    west = max(tiles[name][2] for name, place in RECT_TILES.items() if place[0] == "west")
    east = min(tiles[name][0] for name, place in RECT_TILES.items() if place[0] == "east")
    if east <= west:
        raise CheckError("the east tiles do not lie east of the west tiles")
    return west, east


def check_rect_outline(design, sizes, settings, max_area=None):
    die = design["die"]
    tiles = tile_boxes(design, sizes)
    failures = []
    for name, (column, row, _) in RECT_TILES.items():
        bounds = tiles[name]
        if column == "west" and abs(bounds[0] - die[0]) > EDGE_TOLERANCE_UM:
            failures.append("%s is not flush with the west edge" % name)
        if column == "east" and abs(bounds[2] - die[2]) > EDGE_TOLERANCE_UM:
            failures.append("%s is not flush with the east edge" % name)
        if row == "north" and abs(bounds[3] - die[3]) > EDGE_TOLERANCE_UM:
            failures.append("%s is not flush with the north edge" % name)
        if row == "south" and abs(bounds[1] - die[1]) > EDGE_TOLERANCE_UM:
            failures.append("%s is not flush with the south edge" % name)
    west, east = spine_span(design, sizes)
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    goal = ""
    if max_area is not None:
        goal = ", goal %.0f" % max_area
        if area > max_area:
            failures.append("die area %.0f um2 is above the goal of %.0f um2" % (area, max_area))
    return failures, "die %.3f x %.3f um (%.0f um2%s), spine %.3f um" % (width, height, area, goal, east - west)


def rect_store_failures(name, component, bounds, column, row, design, sizes, directions):
    """Each column of the rectangle's store turned to the pin channel
    between them."""
    west, east = spine_span(design, sizes)
    failures = []
    if component[1][2] != RECT_STORE_ORIENT[column]:
        failures.append("%s in the %s column has orientation %s, expected %s"
                        % (name, column, component[1][2], RECT_STORE_ORIENT[column]))
    if bounds[0] < west or bounds[2] > east:
        failures.append("%s leaves the spine" % name)
    return failures


def compact_store_failures(name, component, bounds, column, row, design, sizes, directions):
    """Columns back to back, each macro's pin edge on its column's outer
    side, and every macro inside the spine and the die."""
    west, east = spine_span(design, sizes)
    die = design["die"]
    failures = []
    expected = COMPACT_STORE_ORIENT[(column, row)]
    if component[1][2] != expected:
        failures.append("%s in the %s column, %s half, has orientation %s, expected %s"
                        % (name, column, row, component[1][2], expected))
    edge, _ = pin_edge(name, component, sizes, directions)
    outer = bounds[0] if column == "west" else bounds[2]
    if abs(edge - outer) > EDGE_TOLERANCE_UM:
        failures.append("%s has its pin edge at x %.3f, not on its %s edge at %.3f" % (name, edge, column, outer))
    if bounds[0] < west or bounds[2] > east:
        failures.append("%s at x %.3f to %.3f leaves the spine %.3f to %.3f" % (name, bounds[0], bounds[2], west, east))
    if bounds[1] < die[1] or bounds[3] > die[3]:
        failures.append("%s at y %.3f to %.3f leaves the die %.3f to %.3f" % (name, bounds[1], bounds[3], die[1], die[3]))
    return failures


def check_rect_orientation(design, sizes, settings, directions, store_failures=rect_store_failures):
    """Each tile in its orientation with its pin edge on the spine, and each
    bin-store macro placed as store_failures demands of its column and row."""
    tiles = tile_boxes(design, sizes)
    west, east = spine_span(design, sizes)
    failures = []
    for name, (column, _, orient) in RECT_TILES.items():
        placed = design["components"][name][1]
        if placed[2] != orient:
            failures.append("%s has orientation %s, expected %s" % (name, placed[2], orient))
        if placed[3] not in ("FIXED", "FIRM"):
            failures.append("%s is %s, not fixed" % (name, placed[3]))
        edge, _ = pin_edge(name, design["components"][name], sizes, directions)
        spine_edge = west if column == "west" else east
        if abs(edge - spine_edge) > EDGE_TOLERANCE_UM:
            failures.append("%s has its pin edge at x %.3f, not on the spine at %.3f" % (name, edge, spine_edge))
    store = {name: comp for name, comp in macros(design, sizes).items()}
    if len(store) != 4:
        failures.append("%d bin-store SRAMs, expected 4" % len(store))
    middle = (west + east) / 2.0
    placed = [box(component, sizes) for component in store.values() if component[1] is not None]
    store_middle = (min(b[1] for b in placed) + max(b[3] for b in placed)) / 2.0 if placed else 0.0
    for name, component in store.items():
        bounds = box(component, sizes)
        if bounds is None:
            failures.append("%s is not placed" % name)
            continue
        column = "west" if (bounds[0] + bounds[2]) / 2.0 < middle else "east"
        row = "south" if (bounds[1] + bounds[3]) / 2.0 < store_middle else "north"
        failures += store_failures(name, component, bounds, column, row, design, sizes, directions)
    return failures, "tiles %s, bin store %d SRAMs" % (
        "/".join(design["components"][name][1][2] for name in sorted(RECT_TILES)), len(store))


def check_rect_keepouts(design, sizes, settings):
    """No standard cell within the macro halo of a tile or an SRAM."""
    halo = float(settings.get("macro_halo", 0))
    failures = []
    if halo < MIN_SRAM_HALO_UM:
        failures.append("setting macro_halo %.2f um below %.2f" % (halo, MIN_SRAM_HALO_UM))
    blocks = {name: box(comp, sizes) for name, comp in design["components"].items()
              if comp[0] == TILE_MASTER or SRAM.match(comp[0])}
    intruders = 0
    for cell, comp in design["components"].items():
        if comp[0] == TILE_MASTER or SRAM.match(comp[0]) or comp[1] is None:
            continue
        bounds = box(comp, sizes)
        for name, macro_bounds in blocks.items():
            keepout = (macro_bounds[0] - halo + 0.001, macro_bounds[1] - halo + 0.001,
                       macro_bounds[2] + halo - 0.001, macro_bounds[3] + halo - 0.001)
            if overlap(bounds, keepout):
                intruders += 1
                if intruders <= 5:
                    failures.append("cell %s lies in the keep-out of %s" % (cell, name))
    if intruders > 5:
        failures.append("%d cells in macro keep-outs in all" % intruders)
    tiles = tile_boxes(design, sizes)
    channels = []
    for column in ("west", "east"):
        pair = sorted((bounds for name, bounds in tiles.items() if RECT_TILES[name][0] == column), key=lambda b: b[1])
        channels.append((pair[0][0], pair[0][3], pair[0][2], pair[1][1]))
    in_channel = 0
    for cell, comp in design["components"].items():
        if comp[1] is None or PLAIN_CHANNEL_CELL.match(comp[0]):
            continue
        bounds = box(comp, sizes)
        for channel in channels:
            if overlap(bounds, channel):
                in_channel += 1
                if in_channel <= 5:
                    failures.append("cell %s (%s) lies in a channel between tiles" % (cell, comp[0]))
    if in_channel > 5:
        failures.append("%d cells in the channels in all" % in_channel)
    return failures, "no cell within %.1f um of %d macros, channels hold taps and fill alone" % (halo, len(blocks))


def check_rect_pins(design, sizes, settings):
    """Segment pins on the north edge and result, reset and scan pins on
    the south edge, each within the spine's span."""
    die = design["die"]
    west, east = spine_span(design, sizes)
    failures = []
    counts = {"north": 0, "south": 0}
    for name, info in design["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        if info["at"] is None or info["rect"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        x, y = info["at"]
        top = y + max(info["rect"][1], info["rect"][3])
        bottom = y + min(info["rect"][1], info["rect"][3])
        if RECT_NORTH_PINS.match(name):
            side, on_edge = "north", abs(top - die[3]) <= 0.01
        elif RECT_SOUTH_PINS.match(name):
            side, on_edge = "south", abs(bottom - die[1]) <= 0.01
        else:
            failures.append("pin %s belongs to no edge" % name)
            continue
        if not on_edge:
            failures.append("pin %s at (%.3f, %.3f) is not on the %s edge" % (name, x, y, side))
        if not west <= x <= east:
            failures.append("pin %s at x %.3f lies outside the spine's span %.3f to %.3f" % (name, x, west, east))
        counts[side] += 1
    return failures, "%d pins north, %d south, within x %.3f to %.3f" % (counts["north"], counts["south"], west, east)


def check_rect_layers(design, sizes, settings):
    failures = []
    top = LAYERS.index(RECT_TOP_LAYER)
    for key in ("min_signal_layer", "max_signal_layer", "min_clock_layer", "max_clock_layer", "pin_layer"):
        layer = settings.get(key)
        if layer not in LAYERS or LAYERS.index(layer) > top:
            failures.append("setting %s is %s, outside M1-%s" % (key, layer, RECT_TOP_LAYER))
    for name, info in design["pins"].items():
        supply = info["use"] in ("POWER", "GROUND")
        for layer in info["layers"]:
            if not supply and (layer not in LAYERS or LAYERS.index(layer) > top):
                failures.append("signal pin %s on %s" % (name, layer))
        if supply and RECT_SUPPLY_LAYER not in info["layers"]:
            failures.append("supply pin %s not on %s" % (name, RECT_SUPPLY_LAYER))
    for layer in design["routed_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > top:
            failures.append("signal wires on %s" % layer)
    for layer in ("M8", RECT_SUPPLY_LAYER):
        if layer not in design["special_layers"]:
            failures.append("no supply wires on %s" % layer)
    return failures, "signals within M1-%s, supply mesh up to %s" % (RECT_TOP_LAYER, RECT_SUPPLY_LAYER)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=("tile", "top", "rect", "compact"), default="tile")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.setup)
        sizes, directions = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        if arguments.level == "tile":
            floorplan = read_def(arguments.floorplan_def) if arguments.floorplan_def else design
            checks = [
                ("utilization", lambda: check_utilization(design, floorplan, sizes, settings)),
                ("sram rows", lambda: check_macro_rows(design, sizes, settings)),
                ("keep-outs", lambda: check_keepouts(design, sizes, settings)),
                ("strap keep-outs", lambda: check_strap_keepouts(design, sizes, settings, directions)),
                ("pin sides", lambda: check_pins(design, sizes, settings)),
                ("scan chains", lambda: check_scan_chains(design, sizes, settings, directions)),
                ("routing layers", lambda: check_layers(design, sizes, settings)),
            ]
        elif arguments.level == "top":
            checks = [
                ("strap keep-outs", lambda: check_strap_keepouts(design, sizes, settings, directions)),
                ("tile channels", lambda: check_tile_channels(design, sizes, settings)),
            ]
        else:
            compact = arguments.level == "compact"
            max_area = COMPACT_MAX_DIE_UM2 if compact else None
            store_failures = compact_store_failures if compact else rect_store_failures
            checks = [
                ("outline", lambda: check_rect_outline(design, sizes, settings, max_area)),
                ("orientation", lambda: check_rect_orientation(design, sizes, settings, directions, store_failures)),
                ("pin sides", lambda: check_rect_pins(design, sizes, settings)),
                ("tile channels", lambda: check_tile_channels(design, sizes, settings)),
                ("keep-outs", lambda: check_rect_keepouts(design, sizes, settings)),
                ("strap keep-outs", lambda: check_strap_keepouts(design, sizes, settings, directions)),
                ("routing layers", lambda: check_rect_layers(design, sizes, settings)),
            ]
        failed = 0
        for name, check in checks:
            failures, summary = check()
            print("%-4s %-15s %s" % ("FAIL" if failures else "PASS", name, summary))
            for failure in failures:
                print("     %s" % failure)
            failed += bool(failures)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print("ERROR the check could not run: %s" % error)
        return 2
    print("%s: %d of %d checks failed" % ("FAIL" if failed else "PASS", failed, len(checks)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
