# ============================================================================
# integration_tables.py : integration tables from the hand-off views
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
INTERFACES = {"clk": "clock", "rst": "reset", "seg": "segment input", "res": "result output"}
ORDER = ["clock", "reset", "segment input", "dispatch", "result", "result output", "scan"]


def interface_rank(name):
    interface = interface_of(name)
    return ORDER.index(interface) if interface in ORDER else len(ORDER)


def span(values):
    low, high = min(values), max(values)
    return "%.3f" % low if abs(high - low) < 0.0005 else "%.3f to %.3f" % (low, high)


class TableError(Exception):
    """A hand-off file that is missing or cannot be read."""


def read_text(path):
    if not os.path.isfile(path):
        raise TableError("%s is missing (make handoff)" % path)
    with open(path) as handle:
        return handle.read()


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def interface_of(name):
    word = name.split("_")[0]
    return INTERFACES.get(word, word)


def bus_name(name, bits):
    indices = sorted(index for index in bits if index is not None)
    if not indices:
        return name
    return "%s[%d:%d]" % (name, indices[-1], indices[0])


def table(header, rows):
    """An RST simple table, each column as wide as its widest cell."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- tile abstract
def read_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise TableError("%s has no SIZE" % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        if not shapes:
            raise TableError("%s: pin %s has no shape" % (path, name))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    blocked = []
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    if obstruction:
        blocked = sorted(set(re.findall(r"LAYER (M\d+)", obstruction.group(1))), key=lambda name: int(name[1:]))
    if not pins:
        raise TableError("%s has no pins" % path)
    return {"width": width, "height": height, "pins": pins, "blocked": blocked}


def side_of(box, width, height, margin=0.01):
    x1, y1, x2, y2 = box
    if x2 >= width - margin:
        return "east"
    if x1 <= margin:
        return "west"
    if y2 >= height - margin:
        return "north"
    if y1 <= margin:
        return "south"
    return "inside"


def tile_pin_rows(lef):
    groups = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "signal":
            continue
        port = base_name(name)
        group = groups.setdefault(port, {"direction": pin["direction"], "bits": [], "sides": set(),
                                         "layers": set(), "along": []})
        group["bits"].append(bit_index(name))
        for layer, box in pin["shapes"]:
            side = side_of(box, lef["width"], lef["height"])
            group["sides"].add(side)
            group["layers"].add(layer)
            centre = ((box[1] + box[3]) / 2) if side in ("east", "west") else ((box[0] + box[2]) / 2)
            group["along"].append(centre)
    rows = []
    for port in sorted(groups, key=lambda port: (interface_rank(port), min(groups[port]["along"]))):
        group = groups[port]
        rows.append((interface_of(port), bus_name(port, group["bits"]), group["direction"], len(group["bits"]),
                     ", ".join(sorted(group["sides"])), ", ".join(sorted(group["layers"])), span(group["along"])))
    return rows


def supply_rows(lef):
    rows = []
    for name in sorted(lef["pins"]):
        pin = lef["pins"][name]
        if pin["use"] not in ("power", "ground"):
            continue
        layers = sorted(set(layer for layer, _ in pin["shapes"]))
        widths = sorted(set(round(min(box[2] - box[0], box[3] - box[1]), 3) for _, box in pin["shapes"]))
        centres = sorted((box[1] + box[3]) / 2 for _, box in pin["shapes"])
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
        rows.append((name, ", ".join(layers), len(pin["shapes"]), ", ".join("%.3f" % width for width in widths),
                     "%.3f" % pitch if pitch else "-", "%.3f to %.3f" % (centres[0], centres[-1])))
    return rows


# ---------------------------------------------------------------- top layout
def read_def(path, tile_module):
    die = None
    units = 1000.0
    tiles = []
    pins = []
    supplies = {}
    section = None
    current = None
    if not os.path.isfile(path):
        raise TableError("%s is missing (make handoff)" % path)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                die = [(values[index] / units, values[index + 1] / units) for index in range(0, len(values), 2)]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] in (["COMPONENTS"], ["PINS"]):
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == tile_module:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place:
                    raise TableError("%s: %s has no placement" % (path, words[1]))
                tiles.append((words[1], float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "direction": "", "use": "signal", "layer": None,
                               "box": None, "at": None, "orient": "N", "shapes": {}}
                    pins.append(current)
                if current is None:
                    continue
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                use = re.search(r"\+ USE (\w+)", line)
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if direction:
                    current["direction"] = direction.group(1).lower()
                if use:
                    current["use"] = use.group(1).lower()
                if layer:
                    current["layer"] = layer.group(1)
                    current["shapes"][layer.group(1)] = current["shapes"].get(layer.group(1), 0) + 1
                    if current["box"] is None:
                        current["box"] = [float(layer.group(index)) / units for index in range(2, 6)]
                if place:
                    current["at"] = (float(place.group(1)) / units, float(place.group(2)) / units)
                    current["orient"] = place.group(3)
    if not die or len(die) < 2:
        raise TableError("%s has no DIEAREA" % path)
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if not tiles:
        raise TableError("%s places no %s" % (path, tile_module))
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            for layer, count in pin["shapes"].items():
                key = (pin["name"], layer)
                supplies[key] = supplies.get(key, 0) + count
    signals = [pin for pin in pins if pin["use"] not in ("power", "ground")]
    for pin in signals:
        if pin["at"] is None or pin["layer"] is None:
            raise TableError("%s: pin %s has no placed shape" % (path, pin["name"]))
    return {"die": die, "tiles": tiles, "pins": signals, "supplies": supplies}


def inside(polygon, x, y):
    count = False
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            count = not count
    return count


def face_of(polygon, x, y, margin=0.01):
    xs = [point[0] for point in polygon]
    ys = [point[1] for point in polygon]
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if abs(y1 - y2) < margin and abs(y - y1) < margin and min(x1, x2) - margin <= x <= max(x1, x2) + margin:
            if abs(y1 - min(ys)) < margin:
                return "south edge"
            if abs(y1 - max(ys)) < margin:
                return "north edge"
            return "notch south face" if inside(polygon, x, y - 0.5) else "notch north face"
        if abs(x1 - x2) < margin and abs(x - x1) < margin and min(y1, y2) - margin <= y <= max(y1, y2) + margin:
            if abs(x1 - min(xs)) < margin:
                return "west edge"
            if abs(x1 - max(xs)) < margin:
                return "east edge"
            return "notch west face" if inside(polygon, x - 0.5, y) else "notch east face"
    return "inside"


def notch_of(polygon):
    xs = [point[0] for point in polygon]
    ys = [point[1] for point in polygon]
    corners = [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))]
    missing = [corner for corner in corners if corner not in polygon]
    inner = [point for point in polygon if min(xs) < point[0] < max(xs) and min(ys) < point[1] < max(ys)]
    if len(missing) != 1 or len(inner) != 1:
        return None
    (cx, cy), (ix, iy) = missing[0], inner[0]
    return (min(cx, ix), min(cy, iy), max(cx, ix), max(cy, iy))


def place_point(tile, lef, x, y):
    _, ox, oy, orient = tile
    width, height = lef["width"], lef["height"]
    placed = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if orient not in placed:
        raise TableError("orientation %s of %s is not handled" % (orient, tile[0]))
    px, py = placed[orient]
    return ox + px, oy + py


def placement_rows(top, lef):
    clock = lef["pins"].get("clk")
    if not clock:
        raise TableError("the tile abstract has no clk pin")
    _, box = clock["shapes"][0]
    pin_side = side_of(box, lef["width"], lef["height"])
    flips = {"N": {}, "S": {"east": "west", "west": "east"}, "FN": {"east": "west", "west": "east"}, "FS": {}}
    rows = []
    for tile in sorted(top["tiles"], key=lambda tile: (-tile[2], tile[1])):
        name, ox, oy, orient = tile
        clock_x, clock_y = place_point(tile, lef, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        side = flips.get(orient, {}).get(pin_side, pin_side)
        rows.append((name, "%s (%s)" % (ORIENTATIONS.get(orient, orient), orient),
                     "%.3f to %.3f" % (ox, ox + lef["width"]), "%.3f to %.3f" % (oy, oy + lef["height"]),
                     side, "(%.3f, %.3f)" % (clock_x, clock_y)))
    return rows


def pin_face(polygon, pin):
    """The die face that a pin's shape touches, the shape turned by its orientation."""
    x1, y1, x2, y2 = pin["box"]
    if pin["orient"] in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = y1, x1, y2, x2
    x, y = pin["at"]
    low_x, high_x = x + min(x1, -x2), x + max(x2, -x1)
    low_y, high_y = y + min(y1, -y2), y + max(y2, -y1)
    for point in ((x, low_y), (x, high_y), (low_x, y), (high_x, y)):
        face = face_of(polygon, *point, margin=0.2)
        if face != "inside":
            return face
    return "inside"


def top_pin_rows(top):
    groups = {}
    for pin in top["pins"]:
        port = base_name(pin["name"])
        group = groups.setdefault(port, {"direction": pin["direction"], "bits": [], "faces": set(),
                                         "layers": set(), "xs": [], "ys": []})
        group["bits"].append(bit_index(pin["name"]))
        group["faces"].add(pin_face(top["die"], pin))
        group["layers"].add(pin["layer"])
        group["xs"].append(pin["at"][0])
        group["ys"].append(pin["at"][1])
    rows = []
    for port in sorted(groups, key=lambda port: (interface_rank(port), min(groups[port]["xs"]))):
        group = groups[port]
        faces = ", ".join(sorted(group["faces"]))
        horizontal = all("north" in face or "south" in face for face in group["faces"])
        along = group["xs"] if horizontal else group["ys"]
        rows.append((interface_of(port), bus_name(port, group["bits"]), group["direction"], len(group["bits"]),
                     faces, ", ".join(sorted(group["layers"])),
                     "%s %s" % ("x" if horizontal else "y", span(along))))
    return rows


# ---------------------------------------------------------------- measured figures
def clock_tree_paths(path):
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"?1(\w+)"?', text)
    if not unit or unit.group(1) != "ps":
        raise TableError("%s: time unit is not 1ps" % path)
    figures = {}
    for kind in ("max", "min"):
        found = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;.*?cell_rise\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"\)" % kind,
                          text, re.S)
        if not found:
            raise TableError("%s has no %s_clock_tree_path arc" % (path, kind))
        values = [float(value) for value in found.group(1).replace("\\", "").split(",")]
        figures[kind] = (min(values), max(values))
    return figures


def span(values):
    """A range of factors, or one factor where all are equal."""
    low, high = "%.3f" % min(values), "%.3f" % max(values)
    return low if low == high else "%s to %s" % (low, high)


def read_summary(path):
    figures = {"placement": []}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("setup_wns", "hold_wns", "setup_tns"):
            figures[words[0]] = float(words[1])
        elif words[0] in ("insertion_max", "insertion_min"):
            figures[words[0]] = float(words[1])
        elif words[0] == "sinks":
            figures["sinks"] = int(words[1])
        elif words[0] == "placement":
            figures["placement"].append(words[1:])
        elif words[0] == "srams":
            figures["srams"] = int(words[1])
        elif words[0] == "sram_derate":
            figures.setdefault("sram_derate", []).append((float(words[2]), float(words[3])))
    for key in ("setup_wns", "hold_wns", "insertion_max", "insertion_min", "sinks", "srams"):
        if key not in figures:
            raise TableError("%s has no %s" % (path, key))
    return figures


DROP_ROW = re.compile(r"^(\w+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\w+)\s+(.+)$")
LEVEL_ROW = re.compile(r"^(\w+)\s+(\w+)\s+([0-9.]+)%\s+([0-9.]+) mV\s+([0-9.]+)%\s+([0-9.]+) mV\s+([0-9.]+)%\s+([0-9.]+)%\s*$")


def drop_rows(handoff, levels):
    rows = []
    for level in levels:
        path = os.path.join(handoff, level, "static_ir.txt")
        found = 0
        for line in read_text(path).splitlines():
            match = DROP_ROW.match(line)
            if match and match.group(1) in ("VDD", "VSS"):
                rows.append((level, match.group(1), "%s%%" % match.group(2), "%s mV" % match.group(4),
                             "%s%%" % match.group(3), match.group(6)))
                found += 1
        if found == 0:
            raise TableError("%s has no rail" % path)
    return rows


def power_rows(handoff, levels):
    rows = []
    for level in levels:
        path = os.path.join(handoff, level, "static_ir.txt")
        found = re.search(r"^power: ([0-9.]+) mW", read_text(path), re.M)
        if not found:
            raise TableError("%s has no power" % path)
        rows.append((level, found.group(1)))
    return rows


def bump_rows(config, handoff, top):
    """Bumps of the configuration, which must be as many as the top's drop analysis used."""
    if not os.path.isfile(config):
        raise TableError("%s is missing" % config)
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise TableError("%s has no power sources" % config)
    rows = []
    for rail in sorted(sources):
        points = sources[rail]
        layers = sorted(set(point[0] for point in points))
        xs = sorted(set(point[1] for point in points))
        ys = sorted(set(point[2] for point in points))
        pitch = min([b - a for a, b in zip(xs, xs[1:])] + [b - a for a, b in zip(ys, ys[1:])], default=0.0)
        rows.append((rail, ", ".join(layers), len(points), "%.1f" % pitch, span(xs), span(ys)))
    analysed = dict(re.findall(r"(\w+) at the (\d+) points", read_text(os.path.join(handoff, top, "static_ir.txt"))))
    for rail, _, count, _, _, _ in rows:
        if analysed.get(rail) != str(count):
            raise TableError("%s gives %d %s points, the drop analysis of the hand-off %s" % (
                config, count, rail, analysed.get(rail, "none")))
    return rows


def level_rows(handoff):
    path = os.path.join(handoff, "ir", "ir_levels.txt")
    rows = []
    for line in read_text(path).splitlines():
        match = LEVEL_ROW.match(line)
        if match:
            rows.append((match.group(1), match.group(2), "%s%%" % match.group(3), "%s%%" % match.group(5),
                         "%s%%" % match.group(7), "%s%%" % match.group(8)))
    if not rows:
        raise TableError("%s has no placement row" % path)
    return rows


# ---------------------------------------------------------------- output
def write(out, name, intro, body, source):
    path = os.path.join(out, name)
    with open(path, "w") as handle:
        handle.write(".. Generated by flow/integration_tables.py (make integration-tables) from %s.\n"
                     ".. Do not edit: run the target again after a new hand-off.\n\n" % source)
        handle.write(intro.strip() + "\n\n")
        handle.write(body)
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the integration tables from a hand-off folder.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--run", required=True, help="the run record that built the hand-off, such as 007")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="flat sessions, CORNER-MODE")
    parser.add_argument("--view-corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--power-config", required=True, help="the top's sign-off configuration, with its bumps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        manifest = read_text(os.path.join(args.handoff, "manifest.txt"))
        commit = re.search(r"^commit\s+(\w+)", manifest, re.M)
        tree = re.search(r"^tree\s+(\S+)", manifest, re.M)
        if not commit or not tree:
            raise TableError("the manifest names no commit")
        if tree.group(1) != "clean":
            print("integration tables: the hand-off was made from a tree that was not clean", file=sys.stderr)
        where = "run %s" % args.run
        source = "the hand-off of run %s, made at commit %s%s" % (
            args.run, commit.group(1)[:7], "" if tree.group(1) == "clean" else " from a tree that was not clean")
        os.makedirs(args.out, exist_ok=True)

        lef = read_lef(os.path.join(args.handoff, args.tile, args.tile + ".lef"))
        top = read_def(os.path.join(args.handoff, args.top, args.top + ".def"), args.tile)
        written = []

        xs = [point[0] for point in top["die"]]
        ys = [point[1] for point in top["die"]]
        notch = notch_of(top["die"])
        outline = [("``%s`` abstract" % args.tile, "%.3f x %.3f" % (lef["width"], lef["height"]),
                    "layers %s blocked over the whole outline" % ", ".join(lef["blocked"]) if lef["blocked"] else "")]
        outline.append(("``%s`` die, bounding box" % args.top, "%.3f x %.3f" % (max(xs) - min(xs), max(ys) - min(ys)),
                        "%d corners" % len(top["die"])))
        if notch:
            outline.append(("Notch", "%.3f x %.3f" % (notch[2] - notch[0], notch[3] - notch[1]),
                            "x %.3f to %.3f, y %.3f to %.3f" % (notch[0], notch[2], notch[1], notch[3])))
        written.append(write(args.out, "outline.inc",
                             "The outlines below are read from the tile's abstract and the top's routed DEF of %s. "
                             "Sizes are in um." % where,
                             table(("Item", "Size (um)", "Extent"), outline), source))

        written.append(write(args.out, "tile_pins.inc",
                             "The tile's signal pins are listed below by interface, in the tile's own R0 frame, "
                             "as the abstract of %s has them. Position is along the pin edge, in um from the "
                             "tile's origin." % where,
                             table(("Interface", "Port", "Dir", "Bits", "Side", "Layer", "Position (um)"),
                                   tile_pin_rows(lef)), source))

        written.append(write(args.out, "tile_supply.inc",
                             "The tile's supply pins in its abstract of %s are below. Position is the range of "
                             "strap centres, in um from the tile's origin." % where,
                             table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Position (um)"),
                                   supply_rows(lef)), source))

        written.append(write(args.out, "placements.inc",
                             "The four placements of the tile in the routed top of %s are below, with the die "
                             "edge that the tile's pins face and the position of each tile's clock pin." % where,
                             table(("Instance", "Orientation", "x (um)", "y (um)", "Pin edge", "Clock pin (um)"),
                                   placement_rows(top, lef)), source))

        supplies = [(name, layer, count) for (name, layer), count in sorted(top["supplies"].items())]
        written.append(write(args.out, "top_pins.inc",
                             "The top's signal pins in the routed DEF of %s are listed below by interface, "
                             "with the die face that each lies on. The shapes of the supply pins are counted by "
                             "layer in the table after it." % where,
                             table(("Interface", "Port", "Dir", "Bits", "Face", "Layer", "Position (um)"),
                                   top_pin_rows(top)) + "\n" +
                             table(("Net", "Layer", "Pin shapes"), supplies), source))

        latency = []
        for corner in args.view_corners:
            paths = clock_tree_paths(os.path.join(args.handoff, args.tile, "%s_%s.lib" % (args.tile, corner)))
            latency.append((corner, "%.1f to %.1f" % paths["min"], "%.1f to %.1f" % paths["max"]))
        written.append(write(args.out, "view_latency.inc",
                             "The tile's timing views of %s carry its clock tree as clock tree path arcs on "
                             "``clk``. The range is over the input slews of each table, rising edge, in ps." % where,
                             table(("Corner", "Min path (ps)", "Max path (ps)"), latency), source))

        flat = []
        placements = []
        derates = []
        for session in args.sessions:
            figures = read_summary(os.path.join(args.handoff, "flat", session, "summary.txt"))
            if len(figures.get("sram_derate", [])) != figures["srams"]:
                raise TableError("%s measures the derate of %d of %d SRAMs" % (
                    session, len(figures.get("sram_derate", [])), figures["srams"]))
            derates.extend((figures["srams"], late, early) for late, early in figures["sram_derate"])
            corner, mode = session.split("-")
            flat.append((corner, mode, "%+.1f" % figures["setup_wns"], "%+.1f" % figures["hold_wns"],
                         "%.1f" % figures["insertion_max"], "%.1f" % (figures["insertion_max"] - figures["insertion_min"]),
                         figures["sinks"]))
            for words in figures["placement"]:
                if mode == "func" and len(words) >= 9:
                    placements.append((corner, words[0], words[1], words[4], words[5], words[6],
                                       "%.1f" % (float(words[8]) - float(words[7]))))
        if not derates:
            raise TableError("no session measures the SRAM derate")
        body = table(("Corner", "Mode", "Setup WNS (ps)", "Hold WNS (ps)", "Insertion (ps)", "Skew (ps)", "Sinks"), flat)
        if placements:
            body += ("\nThe arrivals of each placement, in func, are below in ps. Inside a placement its "
                     "clock gates count as sinks too, so the earliest sink is a clock gate, and the ungated "
                     "skew is that of its registers and SRAM clock pins alone.\n\n") + table(
                ("Corner", "Placement", "Clock pin", "Earliest sink", "Latest sink", "Mean", "Ungated skew"),
                placements)
        written.append(write(args.out, "flat_timing.inc",
                             "Flat timing of both levels with extracted parasitics, from the project's flat "
                             "sessions of %s, is below. Each session timed the %d SRAMs of both levels with "
                             "a cell-delay derate of %s late and %s early, as measured on one clock-to-output "
                             "arc of each. Insertion and skew are taken over every register and SRAM clock "
                             "pin of both levels, without the clock gates." % (
                                 where, max(item[0] for item in derates),
                                 span([item[1] for item in derates]), span([item[2] for item in derates])),
                             body, source))

        written.append(write(args.out, "bumps.inc",
                             "The bump feed points of the top's sign-off configuration, on which the drops of "
                             "%s were analysed, are below. Positions are in um from the die origin." % where,
                             table(("Rail", "Layer", "Points", "Pitch (um)", "x (um)", "y (um)"),
                                   bump_rows(args.power_config, args.handoff, args.top)),
                             "%s, with the bumps of %s" % (source, args.power_config)))

        written.append(write(args.out, "static_drop.inc",
                             "The power of the sustained workload in the sign-off runs of %s, which the static "
                             "drop analysis draws, is below. A tile's figure is that of one placement." % where,
                             table(("Level", "Power (mW)"), power_rows(args.handoff, (args.tile, args.top))) +
                             "\nThe static drop of each rail at each level, from the same runs, is below, in "
                             "percent of the 0.7 V that the analysis holds at the sources.\n\n" +
                             table(("Level", "Rail", "Drop", "Drop (mV)", "Share", "Worst point"),
                                   drop_rows(args.handoff, (args.tile, args.top))) +
                             "\nThe two levels added at each placement, in percent of the 0.63 V of the slow "
                             "corner, are below.\n\n" +
                             table(("Rail", "Placement", "Tile", "Top", "Sum", "Limit"), level_rows(args.handoff)),
                             source))

        chains = []
        for level, name in ((args.tile, "tile_chains.txt"), (args.top, "top_chains.txt")):
            path = os.path.join(args.handoff, "scan", name)
            found = 0
            for line in read_text(path).splitlines():
                words = line.split()
                if len(words) == 4 and words[0] == "chain":
                    chains.append((level, words[1], "``scan_in[%s]`` to ``scan_out[%s]``" % (words[1], words[1]),
                                   words[2], "yes" if words[3] == "1" else "no"))
                    found += 1
            if not found:
                raise TableError("%s has no chain" % path)
        written.append(write(args.out, "scan_chains.inc",
                             "The scan chains traced in the final netlists of %s are below. An inverting chain "
                             "shifts out the complement of what it takes in." % where,
                             table(("Level", "Chain", "Ports", "Flops", "Inverting"), chains), source))

    except (TableError, OSError, ValueError) as error:
        print("integration tables: %s" % error, file=sys.stderr)
        return 1

    for path in written:
        print("integration tables: %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
