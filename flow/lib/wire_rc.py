#!/usr/bin/env python3
"""Wire RC of a routed level against its placement and global-route estimates."""

import math
import random
import sys
from pathlib import Path

import numpy

USAGE = """usage:
  wire_rc.py sample DATA [LONG]  sample nets from DATA/routes.tsv, and those of at least LONG um (500) for slews
  wire_rc.py fit DATA SPEF       per-layer and per-net figures fitted to an extraction
  wire_rc.py report DATA SPEF    estimates, slews and setup slack against an extraction"""
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CLASSES = [(0, 25), (25, 50), (50, 100), (100, 200), (200, 500), (500, 1000), (1000, math.inf)]
PER_CLASS = 500
LONG_NET = 500.0

# Figures of the platform's setRC.tcl, per um and per cut, in fF and ohm
PLATFORM_SIGNAL = (1.73072e-1, 2.07259)
PLATFORM_CLOCK = (1.44812e-1, 2.48603)


def plain(name):
    """Net name without escapes, so that the database, the extraction and the estimates agree."""
    return name.replace("\\", "").replace("|", "/")


def class_name(bounds):
    low, high = bounds
    return f">= {low:g} um" if math.isinf(high) else f"{low:g} to {high:g} um"


def length_class(length):
    for index, (low, high) in enumerate(CLASSES):
        if low <= length < high:
            return index
    raise ValueError(length)


def read_routes(data):
    nets = {}
    with open(data / "routes.tsv") as stream:
        header = stream.readline().split()
        for line in stream:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            net = {
                "name": fields["net"],
                "type": fields["type"],
                "pins": int(fields["pins"]),
                "driver": fields["driver"],
                "hpwl": float(fields["hpwl"]),
                "layers": numpy.array([float(fields[m]) for m in METALS]),
                "vias": numpy.array([int(fields[c]) for c in CUTS]),
            }
            net["length"] = net["layers"].sum()
            nets[plain(fields["net"])] = net
    return nets


def read_spef(path):
    """Total capacitance (fF, at the file's C_UNIT) and summed resistance (ohm) per net."""
    names = {}
    nets = {}
    scale = 1.0
    resistance_scale = 1.0
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2]]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                resistance_scale = float(fields[1]) * {"KOHM": 1000.0, "OHM": 1.0}[fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1]
                if key.startswith("*"):
                    key = names.get(key[1:], key)
                current = [float(fields[2]) * scale, 0.0]
                nets[plain(key)] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                current = None
            elif current is None and line[:1] == "*" and line[1:2].isdigit():
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0][1:]] = fields[1].strip()
            elif section == "res" and line[:1].isdigit():
                current[1] += float(line.split()[3]) * resistance_scale
    return nets


def read_global_lengths(data):
    lengths = {}
    with open(data / "global_lengths.csv") as stream:
        header = stream.readline().split()
        for line in stream:
            fields = line.split()
            if len(fields) != len(header):
                continue
            row = dict(zip(header, fields))
            lengths[plain(row["net"])] = numpy.array([float(row[m + "_wl"]) for m in METALS])
    return lengths


def sample(data, long_net=LONG_NET):
    nets = read_routes(data)
    random.seed(1)
    chosen = []
    for index, bounds in enumerate(CLASSES):
        members = sorted(net["name"] for net in nets.values()
                         if net["type"] == "SIGNAL" and net["driver"] != "none"
                         and length_class(net["length"]) == index)
        if index < len(CLASSES) - 1 and len(members) > PER_CLASS:
            members = random.sample(members, PER_CLASS)
        chosen += sorted(members)
        print(f"{class_name(bounds):>16}: {len(members)} nets")
    (data / "sample.txt").write_text("\n".join(chosen) + "\n")
    long_nets = [name for name in chosen if nets[plain(name)]["length"] >= long_net]
    (data / "long_nets.txt").write_text("\n".join(long_nets) + "\n")
    print(f"sample {len(chosen)} nets, {len(long_nets)} of them at least {long_net:g} um")


def least_squares(rows, values):
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    return solution


def spread(values):
    values = numpy.array(values)
    return numpy.percentile(values, [10, 50, 90])


def fit(data, spef):
    nets = read_routes(data)
    extracted = read_spef(spef)
    placement = read_spef(data / "placement_platform.spef")
    names = [n for n in map(plain, (data / "sample.txt").read_text().split()) if n in extracted and n in placement]
    rest = [n for n, net in nets.items() if net["type"] == "SIGNAL" and n in extracted
            and n in placement and n not in set(names) and net["length"] > 0]
    print(f"sample nets with extraction and estimate: {len(names)}, other signal nets: {len(rest)}")

    # Per-layer capacitance and resistance
    def layer_rows(group, with_vias):
        return [numpy.concatenate([nets[n]["layers"], nets[n]["vias"]]) if with_vias else nets[n]["layers"]
                for n in group]
    capacitance = least_squares(layer_rows(names, False), [extracted[n][0] for n in names])
    capacitance_vias = least_squares(layer_rows(names, True), [extracted[n][0] for n in names])
    resistance = least_squares(layer_rows(names, True), [extracted[n][1] for n in names])
    print("\nPer-layer fit to the extraction (nominal), sample nets")
    print(f"{'layer':>8} {'C fF/um':>9} {'C, vias too':>12} {'R ohm/um':>9}")
    for index, metal in enumerate(METALS):
        print(f"{metal:>8} {capacitance[index]:9.4f} {capacitance_vias[index]:12.4f} {resistance[index]:9.4f}")
    for index, cut in enumerate(CUTS):
        print(f"{cut:>8} {'':9} {capacitance_vias[5 + index]:12.4f} {resistance[5 + index]:9.3f} (per cut)")

    def error(group, model, column, with_vias):
        rows = numpy.array(layer_rows(group, with_vias))
        predicted = rows @ model
        actual = numpy.array([extracted[n][column] for n in group])
        return spread(predicted / actual)
    for label, group in (("sample", names), ("other nets", rest)):
        c = error(group, capacitance, 0, False)
        r = error(group, resistance, 1, True)
        print(f"fit / extraction on {label}: C {c[0]:.2f} {c[1]:.2f} {c[2]:.2f}, "
              f"R {r[0]:.2f} {r[1]:.2f} {r[2]:.2f} (10th, 50th, 90th percentile)")

    # Per-net figures on Steiner length
    steiner = {n: placement[n][0] / PLATFORM_SIGNAL[0] for n in names}
    print("\nLength classes (sample), routed length and Steiner length of the placement estimate")
    print(f"{'class':>16} {'nets':>5} {'routed/Steiner':>20} {'routed/HPWL':>12} "
          + " ".join(f"{m[-1]:>5}" for m in METALS) + f" {'vias/100um':>10} {'C fF/um':>8} {'R ohm/um':>8}")
    per_class = []
    for index, bounds in enumerate(CLASSES):
        group = [n for n in names if length_class(nets[n]["length"]) == index and steiner[n] > 0]
        if not group:
            continue
        ratio = spread([nets[n]["length"] / steiner[n] for n in group])
        hpwl = numpy.median([nets[n]["length"] / nets[n]["hpwl"] for n in group if nets[n]["hpwl"] > 0])
        total = sum(nets[n]["length"] for n in group)
        mix = sum(nets[n]["layers"] for n in group) / total
        vias = sum(nets[n]["vias"].sum() for n in group) / total * 100
        c_um = sum(extracted[n][0] for n in group) / total
        r_um = sum(extracted[n][1] for n in group) / total
        c_steiner = least_squares([[steiner[n]] for n in group], [extracted[n][0] for n in group])[0]
        r_steiner = least_squares([[steiner[n]] for n in group], [extracted[n][1] for n in group])[0]
        per_class.append((bounds, len(group), ratio, c_steiner, r_steiner))
        print(f"{class_name(bounds):>16} {len(group):5d} {ratio[1]:6.2f} ({ratio[0]:.2f}-{ratio[2]:.2f}) "
              f"{hpwl:12.2f} " + " ".join(f"{100 * share:4.0f}%" for share in mix)
              + f" {vias:10.1f} {c_um:8.4f} {r_um:8.3f}")
    print("\nExtraction per um of Steiner length (least squares within each class)")
    for bounds, count, ratio, c_steiner, r_steiner in per_class:
        print(f"{class_name(bounds):>16} C {c_steiner:.4f} fF/um, R {r_steiner:.3f} ohm/um")
    long_group = [n for n in names if nets[n]["length"] >= 200 and steiner[n] > 0]
    c_long = least_squares([[steiner[n]] for n in long_group], [extracted[n][0] for n in long_group])[0]
    r_long = least_squares([[steiner[n]] for n in long_group], [extracted[n][1] for n in long_group])[0]
    print(f"nets of at least 200 um ({len(long_group)}): C {c_long:.4f} fF/um, R {r_long:.3f} ohm/um of Steiner length")

    # Clock nets, on the placement estimate's clock figures
    clocks = [n for n, net in nets.items() if net["type"] == "CLOCK" and n in extracted and n in placement
              and net["length"] > 0 and placement[n][0] > 0]
    steiner = {n: placement[n][0] / PLATFORM_CLOCK[0] for n in clocks}
    c_clock = least_squares([[steiner[n]] for n in clocks], [extracted[n][0] for n in clocks])[0]
    r_clock = least_squares([[steiner[n]] for n in clocks], [extracted[n][1] for n in clocks])[0]
    total = sum(nets[n]["length"] for n in clocks)
    mix = sum(nets[n]["layers"] for n in clocks) / total
    ratio = spread([nets[n]["length"] / steiner[n] for n in clocks])
    print(f"clock nets ({len(clocks)}): C {c_clock:.4f} fF/um, R {r_clock:.3f} ohm/um of Steiner length, "
          f"routed/Steiner {ratio[1]:.2f} ({ratio[0]:.2f}-{ratio[2]:.2f}), layers "
          + " ".join(f"{100 * share:.0f}%" for share in mix))


def compare(data, spef):
    nets = read_routes(data)
    extracted = read_spef(spef)
    names = [n for n in map(plain, (data / "sample.txt").read_text().split()) if n in extracted]
    estimates = {}
    for label in ("placement_platform", "global_platform", "placement_project", "global_project"):
        path = data / f"{label}.spef"
        if path.exists():
            estimates[label] = read_spef(path)
    print(f"\nEstimate / extraction ({Path(spef).name}), median and 10th to 90th percentile per length class")
    for label, estimate in estimates.items():
        print(f"{label}")
        for index, bounds in enumerate(CLASSES):
            group = [n for n in names if n in estimate and length_class(nets[n]["length"]) == index
                     and extracted[n][0] > 0 and extracted[n][1] > 0]
            c = spread([estimate[n][0] / extracted[n][0] for n in group])
            r = spread([estimate[n][1] / extracted[n][1] for n in group])
            print(f"{class_name(bounds):>16} C {c[1]:5.2f} ({c[0]:.2f}-{c[2]:.2f})  R {r[1]:5.2f} ({r[0]:.2f}-{r[2]:.2f})")

    if not (data / "global_lengths.csv").exists():
        return
    global_lengths = read_global_lengths(data)
    placement = read_spef(data / "placement_platform.spef")
    print("\nRouted / global-route length and global-route / Steiner length per class")
    for index, bounds in enumerate(CLASSES):
        group = [n for n in names if n in global_lengths and n in placement
                 and length_class(nets[n]["length"]) == index and global_lengths[n].sum() > 0]
        routed = spread([nets[n]["length"] / global_lengths[n].sum() for n in group])
        steiner = spread([global_lengths[n].sum() / (placement[n][0] / PLATFORM_SIGNAL[0]) for n in group])
        total = sum(global_lengths[n] for n in group)
        mix = total / total.sum()
        print(f"{class_name(bounds):>16} routed/global {routed[1]:.2f} ({routed[0]:.2f}-{routed[2]:.2f}) "
              f"global/Steiner {steiner[1]:.2f} ({steiner[0]:.2f}-{steiner[2]:.2f}) global layers "
              + " ".join(f"{100 * share:3.0f}%" for share in mix))


def read_timing(path):
    pins = {}
    with open(path) as stream:
        header = stream.readline().split()
        for line in stream:
            row = dict(zip(header, line.split()))
            pins[plain(row["pin"])] = row
    return pins


def slews(data):
    reference = read_timing(data / "timing_extracted.tsv")
    for floor in (0.0, 0.3):
        pins = [p for p in reference if float(reference[p]["slew"]) > floor]
        print(f"\nLoads of the sampled long nets with more than {floor:g} ns of slew on sign-off's extraction "
              f"(slow corner): {len(pins)}")
        print(f"{'parasitics':>20} {'slew est-ext ns':>24} {'slew est/ext':>20} "
              f"{'wire delay est-ext ns':>26} {'stage delay est-ext':>24} {'under 80%':>9}")
        for label in ("placement_platform", "placement_project", "global_platform", "global_project"):
            path = data / f"timing_{label}.tsv"
            if not path.exists():
                continue
            estimate = read_timing(path)
            common = [p for p in pins if p in estimate]
            slew = [float(estimate[p]["slew"]) - float(reference[p]["slew"]) for p in common]
            ratio = [float(estimate[p]["slew"]) / float(reference[p]["slew"]) for p in common]
            wire = [float(estimate[p]["wire_delay"]) - float(reference[p]["wire_delay"]) for p in common]
            stage = [float(estimate[p]["stage_delay"]) - float(reference[p]["stage_delay"]) for p in common
                     if "none" not in (estimate[p]["stage_delay"], reference[p]["stage_delay"])]
            under = sum(1 for r in ratio if r < 0.8)
            s, q, w, d = spread(slew), spread(ratio), spread(wire), spread(stage)
            print(f"{label:>20} {s[1]:+7.3f} ({s[0]:+.3f} {s[2]:+.3f}) {q[1]:6.2f} ({q[0]:.2f}-{q[2]:.2f}) "
                  f"{w[1]:+7.3f} ({w[0]:+.3f} {w[2]:+.3f}) {d[1]:+7.3f} ({d[0]:+.3f} {d[2]:+.3f}) {under:9d}")


def endpoints(data):
    def read(label):
        table = {}
        with open(data / f"timing_{label}_endpoints.tsv") as stream:
            stream.readline()
            for line in stream:
                name, slack, delay = line.split()
                table[plain(name)] = (float(slack), float(delay))
        return table
    reference = read("extracted")
    close = [name for name, (slack, delay) in reference.items() if slack < 0.5]
    print(f"\nSetup endpoints within 0.5 ns on sign-off's extraction: {len(close)}, "
          f"worst {min(s for s, d in reference.values()):+.3f} ns")
    print(f"{'parasitics':>20} {'worst':>7} {'< 0':>4} {'slack est-ext ns':>24} {'data path est-ext ns':>24}")
    for label in ("placement_platform", "placement_project", "global_platform", "global_project"):
        path = data / f"timing_{label}_endpoints.tsv"
        if not path.exists():
            continue
        estimate = read(label)
        common = [name for name in close if name in estimate]
        slack = spread([estimate[n][0] - reference[n][0] for n in common])
        delay = spread([estimate[n][1] - reference[n][1] for n in common])
        worst = min(s for s, d in estimate.values())
        failing = sum(1 for s, d in estimate.values() if s < 0)
        print(f"{label:>20} {worst:+7.3f} {failing:4d} {slack[1]:+7.3f} ({slack[0]:+.3f} {slack[2]:+.3f}) "
              f"{delay[1]:+7.3f} ({delay[0]:+.3f} {delay[2]:+.3f})")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    command, data = sys.argv[1], Path(sys.argv[2])
    if command == "sample":
        sample(data, *map(float, sys.argv[3:4]))
    elif command == "fit":
        fit(data, sys.argv[3])
    elif command == "report":
        compare(data, sys.argv[3])
        slews(data)
        endpoints(data)
    else:
        sys.exit(USAGE)
