#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor.

The flow's extraction rules for IHP SG13G2 are nominal only, and sign-off
reads the slow corner at 1.12 times their capacitance and the fast corner at
0.88 times. The ECO stage reads its routed parasitics through this scaling,
so that it repairs against the corner that sign-off judges.

usage: spef_scale.py FACTOR IN.spef OUT.spef
"""
import sys


def scale(factor, source, target):
    section = None
    nets = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"{source}: unparsed net header: {line.strip()}")
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
                nets += 1
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise SystemExit(f"{source}: unparsed capacitance: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            writer.write(line)
    if nets == 0:
        raise SystemExit(f"{source}: no *D_NET found")
    return nets


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    count = scale(float(sys.argv[1]), sys.argv[2], sys.argv[3])
    print(f"spef_scale: {count} nets, capacitance times {sys.argv[1]}")
