#!/usr/bin/env python3
"""Copy a stitched netlist with three of its scan chains damaged."""

import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
SCAN_IN = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
DEPTH = 4


def fail(message):
    sys.exit("break_chain.py: " + message)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_chain.py NETLIST COPY")
    source, target = sys.argv[1:]
    text = open(source).read()

    # Instances and the pins on each net
    cells = {}
    loads = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit
            else:
                pins[pin] = net.strip()
        cells[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for match in ASSIGN.finditer(text):
        aliases.setdefault(match.group(2).strip(), []).append(match.group(1).strip())

    # Scan inputs behind a net
    # Hold and repair buffers put the next SCD behind a tree that also feeds
    # functional loads, so we search every branch instead of the first one.
    def scan_loads(start):
        found = []
        queue = [start]
        seen = {start}
        while queue:
            net = queue.pop()
            if net.startswith("scan_out["):
                found.append(("port", net, None))
            following = list(aliases.get(net, []))
            for name, pin in loads.get(net, []):
                master, pins, _ = cells[name]
                if pin == "SCD":
                    found.append(("flop", name, pins.get("Q")))
                elif pin.startswith("scan_in["):
                    found.append(("block", name, pins.get("scan_out" + pin[7:])))
                elif BUFFER.match(master) and pin == "A" and "X" in pins:
                    following.append(pins["X"])
            for branch in following:
                if branch not in seen:
                    seen.add(branch)
                    queue.append(branch)
        return found

    # Walk each chain from scan_in to its own scan_out
    def walk(index):
        steps = []
        visited = set()
        net = "scan_in[%d]" % index
        while True:
            found = scan_loads(net)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                fail("chain %d: %s reaches %s" % (index, net, names))
            kind, name, output = found[0]
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    fail("chain %d ends at %s" % (index, name))
                return steps
            if output is None or output in visited:
                fail("chain %d: cannot continue after %s" % (index, name))
            visited.add(output)
            steps.append((kind, name))
            net = output

    width = SCAN_IN.search(text)
    if not width:
        fail("%s has no scan_in bus" % source)
    chains = [walk(index) for index in range(int(width.group(1)) + 1)]

    # The crossed pair starts with flops, so that both keep their lengths. The
    # skip goes behind a chain's block segments where a chain has some, so
    # that a fault after a tile is seen too.
    def leading_blocks(steps):
        count = 0
        while count < len(steps) and steps[count][0] == "block":
            count += 1
        return count

    def usable(steps):
        lead = leading_blocks(steps)
        window = steps[lead:lead + DEPTH + 2]
        return len(window) == DEPTH + 2 and all(kind == "flop" for kind, _ in window)

    plain = [index for index, steps in enumerate(chains) if usable(steps) and leading_blocks(steps) == 0]
    behind = [index for index, steps in enumerate(chains) if usable(steps) and leading_blocks(steps) > 0]
    if len(plain) < 2 or len(plain) + len(behind) < 3:
        fail("too few chains with %d flops in a row to damage" % (DEPTH + 2))
    first, second = plain[:2]
    third = behind[0] if behind else plain[2]
    skip_at = leading_blocks(chains[third]) + DEPTH

    # SCD edits, applied from the end of the file so that offsets hold
    edits = []

    def set_scd(name, net):
        _, _, (start, end) = cells[name]
        old = re.search(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", text[start:end])
        if net.startswith("\\"):
            net += " "
        edits.append((start + old.start(), start + old.end(), ".SCD(%s)" % net))

    crossed_a = chains[first][DEPTH][1]
    crossed_b = chains[second][DEPTH][1]
    set_scd(crossed_a, cells[crossed_b][1]["SCD"])
    set_scd(crossed_b, cells[crossed_a][1]["SCD"])
    skipped = chains[third][skip_at][1]
    follower = chains[third][skip_at + 1][1]
    set_scd(follower, cells[skipped][1]["SCD"])

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print("crossed chains %d and %d at flop %d (%s, %s)" % (first, second, DEPTH + 1, crossed_a, crossed_b))
    print("chain %d skips %s, its flop %d after %d block segments"
          % (third, skipped, DEPTH + 1, leading_blocks(chains[third])))
    print("broken chains: %d %d %d" % (first, second, third))


if __name__ == "__main__":
    main()
