# ============================================================================
# floorplan_picture.py : routed level drawn with its cells coloured by unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd,
                0x8c564b, 0x17becf, 0xe377c2, 0xbcbd22, 0x393b79]
GROUP_COLOURS = [0x303030, 0x8a8a8a]
UNASSIGNED_COLOUR = 0xc8c8c8
TEXT_COLOUR = 0x000000
REGION_COLOUR = 0x1f3f9f

# Nets wider than this (clocks, resets, scan enable, broadcast selects) say
# nothing about which unit a gate belongs to, so they are not followed
PROPAGATION_FANOUT = 16

ROTATED = {"E", "W", "FE", "FW"}
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"units": 1000, "die": [], "components": [], "nets": []}
    section = None
    net = None
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue

            # header
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # components, one statement each
            if section == "COMPONENTS" and words[0] == "-":
                statement = line
                while not statement.rstrip().endswith(";"):
                    statement += next(lines)
                fields = statement.split()
                for index, field in enumerate(fields):
                    if field in ("PLACED", "FIXED", "COVER"):
                        x, y = int(fields[index + 2]), int(fields[index + 3])
                        orient = fields[index + 5]
                        design["components"].append((fields[1], fields[2], x, y, orient))
                        break

            # nets: only the connections ahead of the first '+', routing ignored
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    design["nets"].append(net)
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net is not None:
                    text = line
                else:
                    continue
                cut = len(text)
                for mark in ("+", ";"):
                    if mark in text:
                        cut = min(cut, text.index(mark))
                net.extend(pair for pair in PAIR.findall(text[:cut]) if pair[0] != "PIN")
                if cut < len(text):
                    net = None
    return design


def match_prefix(name, table):
    best = None
    for label, prefixes in table:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (label, len(prefix))
    return best[0] if best else None


def parse_groups(texts):
    table = []
    for text in texts:
        label, _, prefixes = text.partition("=")
        table.append((label, [prefix for prefix in prefixes.split(",") if prefix]))
    return table


def assign_units(cells, nets, units, groups):
    label = {}
    for name in cells:
        clean = name.replace("\\", "")
        found = match_prefix(clean, units) or match_prefix(clean, groups)
        if found:
            label[name] = found
    spreading = {unit for unit, _ in units}

    neighbours = defaultdict(list)
    for net in nets:
        members = [pair[0] for pair in net if pair[0] in cells]
        if 1 < len(members) <= PROPAGATION_FANOUT:
            for member in members:
                neighbours[member].append(members)

    # Gates without a unit in their name take the unit most of their
    # neighbours have, one ring of logic per pass
    order = {unit: index for index, (unit, _) in enumerate(units)}
    while True:
        found = {}
        for name in cells:
            if name in label:
                continue
            votes = Counter()
            for members in neighbours.get(name, ()):
                for member in members:
                    unit = label.get(member)
                    if unit in spreading:
                        votes[unit] += 1
            if votes:
                found[name] = max(votes, key=lambda unit: (votes[unit], -order[unit]))
        if not found:
            break
        label.update(found)
    return label


def short_macro_name(name):
    name = name.replace("\\", "")
    name = re.sub(r"(\.u_(sram|bank))?\.u_macro$", "", name)
    return re.sub(r"(^|\.)g_", r"\1", name)


def fitted_text(shapes, text, box, size):
    """Centre a text line in box along its longer side, shrunk to fit, and
    return its origin."""
    text = "  " + text
    vertical = box.height() > 1.5 * box.width()
    room = 0.9 * (box.height() if vertical else box.width())
    size = min(size, room / (0.8 * len(text)))
    length = 0.8 * size * len(text)
    centre = box.center()
    if vertical:
        trans = db.DTrans(db.DTrans.R90, centre.x + size / 2, centre.y - length / 2)
    else:
        trans = db.DTrans(centre.x - length / 2, centre.y - size / 2)
    shapes.insert(db.DText(text, trans, size, 2))
    return trans.disp


def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--unit", action="append", default=[],
                        help="LABEL=PREFIX[,PREFIX...]; gates without a name take a unit from their nets")
    parser.add_argument("--group", action="append", default=[],
                        help="LABEL=PREFIX[,PREFIX...]; drawn apart, not handed on to other gates")
    parser.add_argument("--region", action="append", default=[],
                        help="LABEL=X0,Y0,X1,Y1 in um; drawn as a thin frame with its label")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef_macros(args.lef)
    design = read_def(args.def_file)
    units = parse_groups(args.unit)
    groups = parse_groups(args.group)
    scale = 1.0 / design["units"]

    # cells and blocks
    cells = {}
    blocks = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if master not in macros:
            missing.add(master)
            continue
        kind = macros[master]["class"]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        width, height = macros[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)
        if kind.startswith("BLOCK"):
            blocks.append((name, master, box))
        else:
            cells[name] = box
    if missing:
        sys.exit(f"floorplan_picture: no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
    if not units:
        sys.exit("floorplan_picture: no unit given")

    label = assign_units(cells, design["nets"], units, groups)
    for name, master, box in blocks:
        found = match_prefix(name.replace("\\", ""), units)
        if found:
            label[name] = found

    # colours, legend order
    colours = {}
    for index, (unit, _) in enumerate(units):
        colours[unit] = UNIT_COLOURS[index % len(UNIT_COLOURS)]
    for index, (group, _) in enumerate(groups):
        colours[group] = GROUP_COLOURS[index % len(GROUP_COLOURS)]
    colours[None] = UNASSIGNED_COLOUR
    cell_counts = Counter(label.get(name) for name in cells)
    block_counts = Counter(label.get(name) for name, _, _ in blocks)
    empty = [unit for unit, _ in units + groups if not cell_counts[unit] and not block_counts[unit]]
    if empty:
        sys.exit(f"floorplan_picture: no instance matches {', '.join(empty)}")

    # Layers are drawn in the order they are made, the last on top
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []
    layers = {}

    def shapes(kind, fill, frame=None, width=1, hollow=False):
        key = (kind, fill)
        if key not in layers:
            layers[key] = layout.layer(len(styles) + 1, 0)
            styles.append((layers[key], fill, fill if frame is None else frame, width, hollow))
        return top.shapes(layers[key])

    for unit in colours:
        shapes("cell", colours[unit])
    for name, box in cells.items():
        shapes("cell", colours[label.get(name)]).insert(box)

    # die outline and scale, with a legend band below the die
    points = [db.DPoint(x * scale, y * scale) for x, y in design["die"]]
    outline = db.DPolygon(db.DBox(points[0], points[1])) if len(points) == 2 else db.DPolygon(points)
    die = outline.bbox()
    margin = 12
    pixel = die.width() / (args.width - 2 * margin)

    # SRAMs in a light tint of their unit, hardened blocks in grey
    frames = []
    labels = []
    for name, master, box in blocks:
        unit = label.get(name)
        fill = lighter(colours[unit], 0.55) if unit else 0xeeeeee
        shapes("block", fill).insert(box)
        frames.append(db.DPolygon(box))
        labels.append((short_macro_name(name), box, (13 if unit else 28) * pixel, fill))
    frames.append(outline)
    for polygon in frames:
        hull = list(polygon.each_point_hull())
        shapes("frame", 0x000000, width=2, hollow=True).insert(db.DPath(hull + hull[:1], 0.0))

    # The viewer marks each text origin with a dot, so every origin is
    # covered by a speck of the colour beneath it
    def hide_origin(point, fill):
        shapes("cover", fill).insert(db.DBox(point.x - 1.5 * pixel, point.y - 1.5 * pixel,
                                             point.x + 1.5 * pixel, point.y + 1.5 * pixel))

    text = shapes("text", TEXT_COLOUR)
    for name, box, size, fill in labels:
        hide_origin(fitted_text(text, name, box, size), fill)

    # floorplan regions, framed over the cells
    for entry in args.region:
        name, _, corners = entry.partition("=")
        try:
            x0, y0, x1, y1 = (float(value) for value in corners.split(","))
        except ValueError:
            sys.exit(f"floorplan_picture: region '{entry}' is not LABEL=X0,Y0,X1,Y1")
        box = db.DBox(x0, y0, x1, y1)
        hull = list(db.DPolygon(box).each_point_hull())
        shapes("region", REGION_COLOUR, width=2, hollow=True).insert(db.DPath(hull + hull[:1], 0.0))
        trans = db.DTrans(box.left + 3 * pixel, box.top - 15 * pixel)
        shapes("region text", REGION_COLOUR).insert(db.DText(name, trans, 11 * pixel, 2))
        hide_origin(trans.disp, 0xffffff)

    # legend, as many columns as the longest entry allows
    entries = []
    for unit in colours:
        caption = f"{unit or 'other logic'}  {cell_counts[unit]:,} cells"
        if unit and block_counts[unit]:
            caption += f", {block_counts[unit]} SRAM" + ("s" if block_counts[unit] > 1 else "")
        entries.append((unit, caption))
    text_size = 13 * pixel
    row = 24 * pixel
    widths = [0.8 * text_size * (len(caption) + 3) + 60 * pixel for _, caption in entries]
    for columns in range(len(entries), 0, -1):
        column_widths = [max(widths[column::columns]) for column in range(columns)]
        if sum(column_widths) <= die.width() or columns == 1:
            break
    column_left = [die.left + sum(column_widths[:column]) for column in range(columns)]
    y = die.bottom - 16 * pixel - row
    title = f"{args.title}, {die.width():.1f} x {die.height():.1f} um".lstrip(", ")
    trans = db.DTrans(die.left - 0.8 * text_size, y)
    text.insert(db.DText(" " + title, trans, text_size, 2))
    hide_origin(trans.disp, 0xffffff)
    y -= 1.3 * row
    for index, (unit, caption) in enumerate(entries):
        x = column_left[index % columns]
        line_y = y - (index // columns) * row
        swatch = db.DBox(x, line_y, x + 26 * pixel, line_y + 14 * pixel)
        shapes("swatch", colours[unit], frame=0x000000).insert(swatch)
        trans = db.DTrans(swatch.right - 2 * pixel, line_y)
        text.insert(db.DText("   " + caption, trans, text_size, 2))
    bottom = y - ((len(entries) - 1) // columns) * row - margin * pixel
    view_box = db.DBox(die.left - margin * pixel, bottom, die.right + margin * pixel, die.top + margin * pixel)
    height = int(round(view_box.height() / pixel))

    # drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame, width, hollow in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source_layer = info.layer
        properties.source_datatype = info.datatype
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, view_box, False)
    print(f"floorplan_picture: {args.out} {args.width} x {height} px, {len(cells)} cells, "
          f"{len(blocks)} blocks, {cell_counts[None]} cells without a unit")


if __name__ == "__main__":
    main()
