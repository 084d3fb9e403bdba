#!/usr/bin/env python3
"""Copy a stitched netlist with its scan chains damaged, for the flush demo.

Two chains are crossed at the same depth, which leaves every length as it
was, and a third chain skips one flop. The chains are named on stdout.
"""

import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def net_name(text):
    return text.strip()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_chain.py NETLIST COPY")
    source, target = sys.argv[1:]
    text = open(source).read()

    # Instances and their loads
    cells = {}
    loads = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit
            else:
                pins[pin] = net_name(net)
        cells[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for match in ASSIGN.finditer(text):
        aliases.setdefault(net_name(match.group(2)), []).append(net_name(match.group(1)))

    # Walk a chain from its port through flops, buffers and block segments
    def walk(net):
        elements = []
        visited = set()
        while net not in visited:
            visited.add(net)
            step = None
            for name, pin in loads.get(net, []):
                master, pins, _ = cells[name]
                if pin == "SCD":
                    step = (name, pins.get("Q"))
                elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    step = (None, pins.get("X"))
                elif pin.startswith("scan_in["):
                    step = (None, pins.get("scan_out" + pin[7:]))
                if step:
                    break
            if step is None:
                if net in aliases:
                    net = aliases[net][0]
                    continue
                break
            if step[0]:
                elements.append(step[0])
            if step[1] is None:
                break
            net = step[1]
        return elements

    chains = []
    index = 0
    while "scan_in[%d]" % index in loads or "scan_in[%d]" % index in aliases:
        chains.append(walk("scan_in[%d]" % index))
        index += 1
    usable = [c for c, elements in enumerate(chains) if len(elements) >= 8]
    if len(usable) < 3:
        sys.exit("break_chain.py: fewer than three chains with flops from their scan_in")
    first, second, third = usable[:3]
    depth = 4

    # SCD edits, applied from the end of the file so that offsets hold
    edits = []

    def set_scd(name, net):
        master, pins, (start, end) = cells[name]
        body = text[start:end]
        old = re.search(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", body)
        edits.append((start + old.start(), start + old.end(), ".SCD(%s)" % (net if not net.startswith("\\") else net + " ")))

    crossed_a = chains[first][depth]
    crossed_b = chains[second][depth]
    set_scd(crossed_a, cells[crossed_b][1]["SCD"])
    set_scd(crossed_b, cells[crossed_a][1]["SCD"])
    skipped = chains[third][depth]
    follower = chains[third][depth + 1]
    set_scd(follower, cells[skipped][1]["SCD"])

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print("crossed chains %d and %d at depth %d (%s, %s)" % (first, second, depth + 1, crossed_a, crossed_b))
    print("chain %d skips %s" % (third, skipped))
    print("broken chains: %d %d %d" % (first, second, third))


if __name__ == "__main__":
    main()
