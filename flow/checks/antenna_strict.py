#!/usr/bin/env python3
"""Antenna ratios on a GDS, with a driver or diode counted only from the metal
that joins it.

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc)
marks a gate as protected when any diffusion joins its net over any metal,
and then allows a ratio of 20,000. A net into an SRAM or a tile that reaches
its driver only over a higher metal passes that deck, and the router's own
check_antennas does not see the gates inside the macros. This script writes a
stricter copy of the kit's deck into the work folder at run time, as in the
'closing' notes of the signoff command (ihp-sg13g2): the diode flag is always
0, so the limit without a diode (Ant.b, 200 for metal; Ant.d, 20 for vias)
applies, and each layer's area counts only where no diffusion joins the gate
through that layer and the ones below it. It runs the copy on the GDS with
KLayout and fails on any marker.

Exit 0: no marker. 1: markers, each listed. 2: the check could not run (no
deck, a substitution that did not apply, KLayout failed or timed out, no or
unreadable report).
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import emit  # noqa: E402

# The substitutions of the stricter copy, each of which must apply
SUBSTITUTIONS = [
    # the diode flag is 0 for every gate
    (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0"),
    # each layer's ratio also reads the diffusion that joins the gate so far
    (re.compile(r"\{ var =>"), '{ "d" => diode, var =>'),
    # and counts the layer's area only where none does
    (re.compile(r"area\(#\{var\}\)"), r"area(d) > 0.16 ? 0 : area(#{var})"),
]


# The deck's cumulative ratio for each layer that a rule names
JUDGED = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail_to_run(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def kit_deck_folder():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail_to_run("PDK_ROOT is not set")
    return os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")


def write_strict_deck(work):
    """The kit's deck with the substitutions above, and its helpers' folder
    pointed back at the kit."""
    folder = kit_deck_folder()
    source = os.path.join(folder, "antenna.drc")
    if not os.path.isfile(source):
        fail_to_run(f"no kit antenna deck {source}")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = pattern.subn(lambda match: match.expand(replacement), text)
        if count == 0:
            fail_to_run(f"the kit's deck has no '{pattern.pattern}' to replace")
    text, count = re.subn(r"(?m)^( *)script_dir = .*$",
                          lambda match: f"{match.group(1)}script_dir = '{folder}'", text)
    if count == 0:
        fail_to_run("the kit's deck sets no script_dir")
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def parse_report(path):
    """Markers of a KLayout report database, one for each gate polygon: its
    rule, cell, box (um) and the ratio that the rule judged."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail_to_run(f"KLayout wrote no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail_to_run(f"{path}: {error}")
    items = root.find("items")
    if root.tag != "report-database" or root.find("categories") is None or items is None:
        fail_to_run(f"{path} is not a KLayout report database")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        box = None
        ratios = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = re.fullmatch(r"(?:polygon|box): \((.*)\)", text)
            ratio = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if shape:
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.group(1))]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif ratio:
                ratios.append((ratio.group(1), float(ratio.group(2))))
        # The cumulative ratio that the rule judged, by the rule's layer;
        # Ant.a and Ant.c carry none
        layer = category.split("_", 1)[-1]
        judged = dict(ratios).get(JUDGED[layer]) if layer in JUDGED else None
        if not category or box is None or (layer in JUDGED and judged is None):
            fail_to_run(f"{path}: unreadable item {ElementTree.tostring(item)[:300]!r}")
        markers.append((category, cell, box, judged))
    return markers


def group_markers(markers):
    """Gate polygons of one rule with the same ratio and cell, within 50 um
    of each other, are one net's gates: one line each, with their box."""
    groups = []
    for category, cell, box, ratio in sorted(markers, key=lambda m: (m[0], m[1], m[3] or 0.0, m[2])):
        last = groups[-1] if groups else None
        if (last and last["rule"] == category and last["cell"] == cell
                and (last["ratio"] == ratio or None not in (last["ratio"], ratio) and abs(last["ratio"] - ratio) < 1e-6)
                and box[0] - last["box"][2] < 50 and last["box"][0] - box[2] < 50
                and box[1] - last["box"][3] < 50 and last["box"][1] - box[3] < 50):
            last["gates"] += 1
            last["box"] = (min(last["box"][0], box[0]), min(last["box"][1], box[1]),
                           max(last["box"][2], box[2]), max(last["box"][3], box[3]))
        else:
            groups.append({"rule": category, "cell": cell, "box": box, "ratio": ratio, "gates": 1})
    return groups


def run_check(gds, top, work, threads, hours):
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        fail_to_run(f"missing or empty GDS {gds}")
    work = os.path.abspath(work)
    deck = write_strict_deck(work)
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={report}", "-rd", f"threads={threads}",
               "-rd", "run_mode=deep"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=hours * 3600, cwd=work)
        except subprocess.TimeoutExpired:
            fail_to_run(f"KLayout did not end within {hours} hours (see {log})")
        except FileNotFoundError:
            fail_to_run("klayout is not on the path")
    if result.returncode != 0:
        fail_to_run(f"KLayout exited with {result.returncode} (see {log})")
    return parse_report(report), time.time() - start


def write_demo(folder):
    """Two layouts of an sg13g2_inv_1 whose input carries a 500 um Metal2
    wire: alone (antenna_bad.gds), and with an sg13g2_antennanp joined to the
    wire by Via1 (antenna_diode.gds). The cells are read from the kit's GDS at
    run time."""
    import klayout.db as db

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail_to_run("PDK_ROOT is not set")
    library = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
    if not os.path.isfile(library):
        fail_to_run(f"no standard-cell GDS {library}")
    source = db.Layout()
    source.read(library)
    os.makedirs(folder, exist_ok=True)
    for name, with_diode in (("antenna_bad", False), ("antenna_diode", True)):
        layout = db.Layout()
        layout.dbu = source.dbu
        top = layout.create_cell(name)
        placed = [("sg13g2_inv_1", 0.0)] + ([("sg13g2_antennanp", 20.0)] if with_diode else [])
        for cell_name, x in placed:
            master = source.cell(cell_name)
            if master is None:
                fail_to_run(f"{library} has no {cell_name}")
            copy = layout.create_cell(cell_name)
            copy.copy_tree(master)
            top.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(x, 0.0)))
        metal2 = layout.layer(10, 0)
        via1 = layout.layer(19, 0)
        # The inverter's input pin (Metal1 0.31-0.625 by 1.52-1.85 in the
        # LEF) and the diode's (0.38-0.63 by 1.13-2.68)
        top.shapes(via1).insert(db.DBox(0.3725, 1.59, 0.5625, 1.78))
        top.shapes(metal2).insert(db.DBox(0.3225, 1.585, 500.0, 1.785))
        if with_diode:
            top.shapes(via1).insert(db.DBox(20.41, 1.59, 20.60, 1.78))
        layout.write(os.path.join(folder, f"{name}.gds"))
    print(f"wrote antenna_bad.gds and antenna_diode.gds in {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds", nargs="?", help="layout to check")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--work", help="folder for the deck, KLayout's log and report")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hours", type=float, default=6.0, help="time-out of the KLayout run")
    parser.add_argument("--demo", metavar="FOLDER", help="write the two demonstration layouts into FOLDER")
    parser.add_argument("--lyrdb", help="read this report database of an earlier run instead of running KLayout")
    arguments = parser.parse_args()

    if arguments.demo:
        write_demo(arguments.demo)
        return 0
    if not arguments.gds or not arguments.top or not arguments.work:
        fail_to_run("name a GDS, --top and --work")

    if arguments.lyrdb:
        markers, seconds = parse_report(arguments.lyrdb), 0.0
    else:
        markers, seconds = run_check(arguments.gds, arguments.top, arguments.work,
                                     arguments.threads, arguments.hours)
    lines = [
        f"Antenna ratios of {arguments.top} in {arguments.gds}",
        f"deck: the kit's antenna.drc with a driver or diode counted only from the metal that joins it "
        f"({arguments.work}/antenna_strict.drc)",
        f"KLayout, deep mode, {arguments.threads} threads, {seconds:.0f} s",
        "",
    ]
    if markers:
        groups = group_markers(markers)
        counts = {}
        for group in groups:
            counts[group["rule"]] = counts.get(group["rule"], 0) + 1
        lines.append("rule             nets")
        lines += [f"{rule:<15} {count:5d}" for rule, count in sorted(counts.items())]
        lines.append("")
        lines.append("rule             ratio  gates  cell            gate box (um)")
        for group in groups:
            x0, y0, x1, y1 = group["box"]
            ratio = "-" if group["ratio"] is None else f"{group['ratio']:.1f}"
            lines.append(f"{group['rule']:<15} {ratio:>7} {group['gates']:5d}  {group['cell']:<15} "
                         f"({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})")
        lines.append("")
        lines.append(f"FAIL {len(groups)} marker groups ({len(markers)} gate polygons) over the deck's limits")
    else:
        lines.append("PASS no antenna marker")
    emit(lines, arguments.report)
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
