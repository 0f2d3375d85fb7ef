#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a stitched netlist
# ============================================================================
"""Usage: scan_chains.py --netlist NETLIST --chains N --out CHAINS.txt
                         [--block MODULE --block-chains CHAINS.txt]

Follows each chain from its port scan_in[i], through buffers, inverters and
scan flops (SI in, QN out), to a port scan_out[i]. At a placement of a
hardened block the chain goes in at the block's scan_in[k] and on from its
scan_out[k], with the length and inversion of that block's own chain k.
Writes one line 'chain I LENGTH INVERTED' a chain and exits 0, or exits 2
when a chain cannot be traced, and names where it stops.
"""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


class TraceError(Exception):
    """A chain that cannot be followed."""


def net_list(expression):
    """Nets of one connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [item.strip() for item in expression[1:-1].split(",")]
    return [expression] if expression else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    loads = defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            nets = net_list(expression)
            pins[pin] = nets
            for bit, net in enumerate(reversed(nets)):
                loads[net].append((name, pin, bit))
        instances[name] = (cell, pins)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    if not instances:
        raise TraceError("no instances in %s" % path)
    return instances, loads, aliases


def read_block_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0] != "chain":
                raise TraceError("unread line in %s: %s" % (path, line.strip()))
            chains[int(words[1])] = (int(words[2]), int(words[3]))
    return chains


def leads_on(net, target, instances, loads, block, depth=16):
    """Whether buffers and inverters from this net reach a scan input or the
    chain's output port."""
    if net == target:
        return True
    if depth == 0:
        return False
    for name, pin, _ in loads.get(net, []):
        cell, pins = instances[name]
        if (SCAN_FLOP.match(cell) and pin == "SI") or (cell == block and pin == "scan_in"):
            return True
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
            if leads_on(pins["Y"][0], target, instances, loads, block, depth - 1):
                return True
    return False


def trace(index, instances, loads, aliases, block, block_chains):
    """Length and inversion of chain index, and the scan flops it passes."""
    net = "scan_in[%d]" % index
    target = "scan_out[%d]" % index
    length = inverted = 0
    flops = []
    seen = set()
    for _ in range(1000000):
        if net == target or aliases.get(target) == net:
            return length, inverted % 2, flops
        steps = []
        for name, pin, bit in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                steps.append(("flop", name, pins["QN"][0]))
            elif BUFFER.match(cell) and pin == "A":
                steps.append(("buffer", name, pins["Y"][0]))
            elif INVERTER.match(cell) and pin == "A":
                steps.append(("inverter", name, pins["Y"][0]))
            elif cell == block and pin == "scan_in":
                steps.append(("block", name, list(reversed(pins["scan_out"]))[bit], bit))
        for alias, source in aliases.items():
            if source == net:
                steps.append(("alias", alias, alias))
        # A flop's output also drives functional logic, often through its own
        # buffers and inverters: keep the branches that lead on to the chain
        if len(steps) > 1:
            steps = [step for step in steps
                     if step[0] in ("flop", "block", "alias") or leads_on(step[2], target, instances, loads, block)]
        if len(steps) != 1:
            where = "after %d flops at net %s" % (length, net)
            raise TraceError("chain %d: %d ways on %s" % (index, len(steps), where))
        step = steps[0]
        key = (step[1], step[3]) if step[0] == "block" else step[1]
        if key in seen:
            raise TraceError("chain %d loops at %s" % (index, step[1]))
        seen.add(key)
        if step[0] == "flop":
            length += 1
            inverted += 1
            flops.append(step[1])
        elif step[0] == "inverter":
            inverted += 1
        elif step[0] == "block":
            if block_chains is None or step[3] not in block_chains:
                raise TraceError("chain %d enters %s at scan_in[%d] with no chain of its own" % (index, step[1], step[3]))
            block_length, block_inverted = block_chains[step[3]]
            length += block_length
            inverted += block_inverted
        net = step[2]
    raise TraceError("chain %d does not end" % index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block")
    parser.add_argument("--block-chains")
    parser.add_argument("--flops", help="also writes the scan flops of each chain, in shift order")
    args = parser.parse_args()

    try:
        block_chains = read_block_chains(args.block_chains) if args.block_chains else None
        instances, loads, aliases = read_netlist(args.netlist)
        results = [trace(index, instances, loads, aliases, args.block, block_chains) for index in range(args.chains)]
        scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
        chained = set().union(*(set(flops) for _, _, flops in results))
        if chained != scan_flops:
            raise TraceError("%d of %d scan flops are on no chain" % (len(scan_flops - chained), len(scan_flops)))
    except (OSError, TraceError, KeyError, IndexError) as error:
        print("scan chains: cannot trace %s: %s" % (args.netlist, error))
        return 2

    with open(args.out, "w") as handle:
        for index, (length, inverted, _) in enumerate(results):
            handle.write("chain %d %d %d\n" % (index, length, inverted))
    if args.flops:
        with open(args.flops, "w") as handle:
            for index, (_, _, flops) in enumerate(results):
                for flop in flops:
                    handle.write("%d %s\n" % (index, flop))
    print("scan chains: %s, lengths %s, %d scan flops" % (
        args.netlist, " ".join(str(length) for length, _, _ in results), len(scan_flops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
