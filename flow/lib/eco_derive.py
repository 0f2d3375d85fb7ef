#!/usr/bin/env python3
# ============================================================================
# eco_derive.py : functional edit between a routed and a patched netlist
# ============================================================================

import argparse
import fnmatch
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# ---------------------------------------------------------------- library
def read_liberty(paths):
    """Pins, output functions and the kind of every cell: comb, flop, gate
    (integrated clock gate), or block for anything else with state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 0
            position = match.end() - 1
            while True:
                brace = text.find("{", position + 1)
                close = text.find("}", position + 1)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace
                else:
                    if depth == 0:
                        break
                    depth -= 1
                    position = close
            body = text[match.end():close]
            kind = "comb"
            if re.search(r"\bff\s*\(", body):
                kind = "flop"
            if re.search(r"\blatch\s*\(|\bstatetable\s*\(", body):
                kind = "block"
            if re.search(r"clock_gating_integrated_cell", body):
                kind = "gate"
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus.group(2))
                pins.setdefault(bus.group(1), (direction.group(1) if direction else "input", None))
            if name not in cells:
                cells[name] = (kind, pins)
    return cells


def pin_info(library_pins, pin):
    """Direction and function of a pin, or of the bus that holds it"""
    if pin in library_pins:
        return library_pins[pin]
    return library_pins.get(pin.split("[")[0], ("input", None))


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
        for name in body.split(","):
            name = name.strip()
            bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", name)
            if bus:
                high, low, base = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        assigns[net_name(left)] = net_name(right)
    instances = {}
    pattern = r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);"
    for master, name, body in re.findall(pattern, text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net_name(net)
        instances[name.lstrip("\\").strip()] = (master, pins)
    return ports, assigns, instances


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


# ---------------------------------------------------------------- signatures
class Design:
    """One netlist, simulated with random words on every source. Sources
    are input ports, outputs of flops, clock gates and blocks, each keyed by
    a name that both netlists share, so equal keys get equal words."""

    def __init__(self, path, cells, constants):
        self.ports, self.assigns, self.instances = read_netlist(path)
        # fill, decap and tap cells have no signal pins
        self.instances = {name: item for name, item in self.instances.items() if item[1]}
        self.cells = cells
        self.constants = constants
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            kind, library_pins = self.cell(master, name)
            for pin, net in pins.items():
                if pin_info(library_pins, pin)[0] == "output" and net:
                    self.driver[net] = (name, pin)
        self.words = {}

    def cell(self, master, name):
        if master not in self.cells:
            raise SystemExit(f"eco_derive: no library view of {master} ({name})")
        return self.cells[master]

    def source_word(self, key):
        seed = random.Random(key)
        return seed.getrandbits(WIDTH)

    def word(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            value, waiting = self.evaluate(current)
            if waiting:
                stack.extend(waiting)
                if len(stack) > 200000:
                    raise SystemExit(f"eco_derive: combinational loop at {current}")
                continue
            self.words[current] = value
            stack.pop()
        return self.words[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0", ""):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return MASK, []
        if net in self.constants:
            return (MASK if self.constants[net] else 0), []
        if net in self.assigns:
            other = self.assigns[net]
            if other in self.words:
                return self.words[other], []
            return None, [other]
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return self.source_word("port:" + net), []
            return self.source_word("open:" + net), []
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        kind, library_pins = self.cell(master, name)
        function = pin_info(library_pins, pin)[1]
        if kind != "comb" or function is None:
            return self.source_word(f"state:{name}/{pin}"), []
        if function.strip() in ("0", "1"):
            return (MASK if function.strip() == "1" else 0), []
        inputs = {}
        waiting = []
        for input_pin in set(re.findall(r"[A-Za-z_]\w*", function)):
            input_net = pins.get(input_pin, "")
            if input_net in self.words:
                inputs[input_pin] = self.words[input_net]
            elif input_net in ("", "1'b0", "1'h0"):
                inputs[input_pin] = 0
            elif input_net in ("1'b1", "1'h1"):
                inputs[input_pin] = MASK
            else:
                waiting.append(input_net)
        if waiting:
            return None, waiting
        return eval(python_expression(function), {}, {"v": inputs}) & MASK, []

    def endpoints(self, ignored):
        """Every input of a flop, clock gate or block, and every output port,
        keyed alike in both netlists, but clocks and the scan pins that
        only the layout stitches"""
        points = {}
        for name, (master, pins) in self.instances.items():
            kind, library_pins = self.cell(master, name)
            if kind == "comb":
                continue
            for pin, net in pins.items():
                if pin_info(library_pins, pin)[0] != "input":
                    continue
                key = f"{name}/{pin}"
                if not any(fnmatch.fnmatchcase(key, pattern) for pattern in ignored):
                    points[key] = net
        for port, direction in self.ports.items():
            key = "port:" + port
            if direction == "output" and not any(fnmatch.fnmatchcase(key, pattern) for pattern in ignored):
                points[key] = port
        return points


# ---------------------------------------------------------------- edit
def main():
    parser = argparse.ArgumentParser(description="derive the edit that takes a routed netlist to a patched one")
    parser.add_argument("--released", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NET=0|1 held in both, such as scan_en=0")
    parser.add_argument("--ignore", nargs="*", default=["*/CLK", "*/clk", "*/SE", "*/SI", "*/scan_in*", "*/scan_en", "port:scan_out*"],
                        help="endpoints left out: clocks and scan, which only the layout stitches")
    parser.add_argument("--module", default="eco_edit")
    parser.add_argument("--verilog", required=True, help="the edit's gates as a module")
    parser.add_argument("--map", required=True, help="the module's ports against the layout's nets and pins")
    arguments = parser.parse_args()

    constants = {}
    for item in arguments.constant:
        net, value = item.split("=")
        constants[net] = int(value)
    cells = read_liberty(arguments.liberty)
    released = Design(arguments.released, cells, constants)
    patched = Design(arguments.patched, cells, constants)

    # endpoints whose function changed, and state that is new
    released_points = released.endpoints(arguments.ignore)
    patched_points = patched.endpoints(arguments.ignore)
    changed = []
    new_state = []
    for key, net in sorted(patched_points.items()):
        if key not in released_points:
            name = key.split("/")[0]
            if name in patched.instances and name not in released.instances:
                new_state.append(key)
                continue
            raise SystemExit(f"eco_derive: {key} of the patched netlist has no counterpart")
        if patched.word(net) != released.word(released_points[key]):
            changed.append(key)
    new_flops = sorted({key.split("/")[0] for key in new_state})
    for name in new_flops:
        master, pins = patched.instances[name]
        if cells[master][0] != "flop":
            raise SystemExit(f"eco_derive: new state {name} is a {master}, not a flop")

    # every net of the released netlist by its word, either polarity
    by_word = {}
    for net in list(released.driver) + [p for p, d in released.ports.items() if d == "input"]:
        word = released.word(net)
        by_word.setdefault(word, net)
    for net, word in list(released.words.items()):
        by_word.setdefault(word, net)

    # the cone of each changed endpoint and new flop, cut where a net of the
    # released netlist carries the same word, or at a new flop's output
    flop_outputs = {}
    for name in new_flops:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if pin_info(cells[master][1], pin)[0] == "output":
                flop_outputs[net] = (name, pin)
    # A cut prefers the released net that drives the same register or
    # clock gate pin as the patched net does, where their words agree, so
    # that the edit reads the net that the design itself uses there
    patched_loads = {}
    for key, net in patched_points.items():
        patched_loads.setdefault(net, []).append(key)

    def released_twin(net, word):
        for key in patched_loads.get(net, []):
            if key in released_points and released.word(released_points[key]) == word:
                return released_points[key]
        return by_word.get(word)

    def cone(roots):
        """Gates of the patched netlist behind roots, cut where a net of the
        released netlist carries the same word, or at a new flop's output"""
        cut = {}
        gates = []
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in flop_outputs:
                continue
            word = patched.word(net)
            if word in (0, MASK):
                cut[net] = "1'b0" if word == 0 else "1'b1"
                continue
            if word in by_word:
                cut[net] = released_twin(net, word)
                continue
            if (~word & MASK) in by_word:
                cut[net] = "~" + by_word[~word & MASK]
                continue
            if net not in patched.driver:
                raise SystemExit(f"eco_derive: {net} has no driver and no counterpart")
            name, _ = patched.driver[net]
            master, pins = patched.instances[name]
            if cells[master][0] != "comb":
                raise SystemExit(f"eco_derive: the cone reaches {name} ({master}), which the released netlist lacks")
            gates.append(name)
            for pin, input_net in pins.items():
                if pin_info(cells[master][1], pin)[0] == "input":
                    stack.append(input_net)
        return cut, gates

    def fan_in(net, limit=4000):
        """Nets behind net in the patched netlist, nearest first"""
        order = [net]
        seen = {net}
        index = 0
        while index < len(order) and len(order) < limit:
            current = order[index]
            index += 1
            if current not in patched.driver or current in flop_outputs:
                continue
            name, _ = patched.driver[current]
            master, pins = patched.instances[name]
            if cells[master][0] != "comb":
                continue
            for pin, input_net in pins.items():
                if pin_info(cells[master][1], pin)[0] == "input" and input_net not in seen:
                    seen.add(input_net)
                    order.append(input_net)
        return order

    # A changed endpoint keeps its released net where the new value is that
    # net OR'ed with a product of a few nets (or AND'ed with a sum): nets of
    # the released netlist cost nothing, and a net of the patched netlist
    # costs the gates of its cone. The product is built greedily, each
    # literal taken where it clears most of the words that must stay 0.
    # Else the endpoint takes its whole new cone.
    released_nets = {}
    for word, net in by_word.items():
        released_nets.setdefault(word, net)

    def product(cover, forbidden, candidates):
        chosen = []
        value = MASK
        while value & forbidden:
            best = None
            for literal, word, cost in candidates:
                if cover & ~word & MASK:
                    continue
                left = (value & word & forbidden).bit_count()
                if best is None or (left, cost) < (best[0], best[3]):
                    best = (left, literal, word, cost)
            if best is None or best[0] == (value & forbidden).bit_count():
                return None
            chosen.append(best[1])
            value &= best[2]
        return chosen

    merges = {}
    roots = [patched.instances[name][1]["D"] for name in new_flops]
    for key in changed:
        released_word = released.word(released_points[key])
        patched_word = patched.word(patched_points[key])
        candidates = []
        for word, net in released_nets.items():
            candidates.append((("released", net, False), word, 0))
            candidates.append((("released", net, True), ~word & MASK, 0))
        for net in fan_in(patched_points[key], limit=600)[1:]:
            word = patched.word(net)
            if word in by_word or (~word & MASK) in by_word or word in (0, MASK):
                continue
            cost = len(cone([net])[1]) + 1
            candidates.append((("patched", net, False), word, cost))
            candidates.append((("patched", net, True), ~word & MASK, cost))
        terms = None
        if not released_word & ~patched_word & MASK:
            literals = product(patched_word & ~released_word & MASK, ~patched_word & MASK, candidates)
            if literals:
                terms = ("|", literals)
        elif not patched_word & ~released_word & MASK:
            flipped = [(literal, ~word & MASK, cost) for literal, word, cost in candidates]
            literals = product(released_word & ~patched_word & MASK, patched_word, flipped)
            if literals:
                terms = ("&", literals)
        if terms:
            merges[key] = terms
            roots.extend(net for kind, net, _ in terms[1] if kind == "patched")
        else:
            roots.append(patched_points[key])
    cut, gates = cone(roots)

    # the module: inputs are cut nets and new flop outputs, outputs are the
    # new values of the changed endpoints and the new flops' data
    identifier = {}

    def wire(net):
        if net not in identifier:
            identifier[net] = f"n{len(identifier)}"
        return identifier[net]

    inputs = []
    outputs = []
    lines = []
    for net in sorted(cut):
        if cut[net].startswith("1'b"):
            lines.append(f"  assign {wire(net)} = {cut[net]};")
        else:
            port = f"in_{len(inputs)}"
            inputs.append((port, cut[net]))
            if cut[net].startswith("~"):
                lines.append(f"  assign {wire(net)} = ~{port};")
            else:
                lines.append(f"  assign {wire(net)} = {port};")
    for net in sorted(flop_outputs):
        name, pin = flop_outputs[net]
        port = f"in_{len(inputs)}"
        inputs.append((port, f"flop:{name}/{pin}"))
        lines.append(f"  assign {wire(net)} = {port};")
    # each gate by its function, so that the edit can be mapped onto the
    # masters of the spare cells
    for name in sorted(set(gates)):
        master, pins = patched.instances[name]
        for pin, net in sorted(pins.items()):
            direction, function = pin_info(cells[master][1], pin)
            if direction != "output":
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: wire(pins[match.group(1)]), expression)
            lines.append(f"  assign {wire(net)} = {expression};")
    for key in changed:
        port = f"out_{len(outputs)}"
        outputs.append((port, key))
        if key in merges:
            operator, literals = merges[key]
            names = []
            for kind, net, inverted in literals:
                if kind == "released":
                    name = f"in_{len(inputs)}"
                    inputs.append((name, net))
                else:
                    name = wire(net)
                names.append(("~" if inverted else "") + name)
            held = f"in_{len(inputs)}"
            inputs.append((held, released_points[key]))
            joined = " & ".join(names) if operator == "|" else " | ".join(names)
            # the AND case holds the complement of each literal
            if operator == "&":
                joined = " | ".join(name[1:] if name.startswith("~") else "~" + name for name in names)
            lines.append(f"  assign {port} = {held} {operator} ({joined});")
        else:
            lines.append(f"  assign {port} = {wire(patched_points[key])};")
    for name in new_flops:
        port = f"out_{len(outputs)}"
        outputs.append((port, f"flop:{name}/D"))
        lines.append(f"  assign {port} = {wire(patched.instances[name][1]['D'])};")

    with open(arguments.verilog, "w") as handle:
        names = [port for port, _ in inputs] + [port for port, _ in outputs]
        handle.write(f"module {arguments.module} ({', '.join(names)});\n")
        for port, _ in inputs:
            handle.write(f"  input {port};\n")
        for port, _ in outputs:
            handle.write(f"  output {port};\n")
        for net, name in identifier.items():
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    with open(arguments.map, "w") as handle:
        for port, net in inputs:
            handle.write(f"input {port} {net.lstrip('~')}\n")
        for port, key in outputs:
            handle.write(f"output {port} {key}\n")
        for name in new_flops:
            handle.write(f"flop {name} {patched.instances[name][0]}\n")
    print(f"eco_derive: {len(changed)} endpoints changed, {len(new_flops)} new flops, "
          f"{len(set(gates))} gates in the cones, {len(inputs)} inputs")
    for key in changed:
        how = (f", kept and {'OR' if merges[key][0] == '|' else 'AND'}'ed with "
               + " ".join(("~" if inverted else "") + net for kind, net, inverted in merges[key][1])
               if key in merges else ", new cone")
        print(f"eco_derive: changed {key}{how}")
    for name in new_flops:
        print(f"eco_derive: new flop {name}")


if __name__ == "__main__":
    main()
