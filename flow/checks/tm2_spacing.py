#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's TM2.bR) measured on a GDS."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import emit  # noqa: E402

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def fail_to_run(message):
    print(f"ERROR: {message}")
    sys.exit(2)


def topmetal2_layer(layer_map):
    if not os.path.isfile(layer_map):
        fail_to_run(f"no layer map {layer_map}")
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    fail_to_run(f"{layer_map} has no TopMetal2 drawing layer")


def violations(gds, layer, datatype, top_name=None):
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        fail_to_run(f"missing or empty GDS {gds}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail_to_run(f"{gds}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail_to_run(f"{gds} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail_to_run(f"{gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail_to_run(f"{gds} has no layer {layer}/{datatype}")

    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail_to_run(f"no TopMetal2 shapes in {top.name}")

    # Wide parts are what survives a shrink and regrow by half the width
    # limit. Each is checked against all of TopMetal2, so that a notch of one
    # polygon counts like the gap between two. Shielding is off because the
    # wide part lies on top of its own line, which would otherwise hide every
    # neighbour from it.
    dbu = layout.dbu
    half_width = int(round(WIDTH_UM / 2 / dbu))
    wide = metal.sized(-half_width).sized(half_width)
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    pairs = metal.separation_check(wide, space, min_projection=run, shielded=False)
    found = set()
    for pair in pairs.each():
        box = pair.bbox()
        found.add((pair.distance() * dbu, box.left * dbu, box.bottom * dbu,
                   box.right * dbu, box.top * dbu))
    return top.name, metal.count(), wide.count(), sorted(found)


def write_line_pair(path, gap_um, layer, datatype):
    """Two 10 um wide, 120 um long TopMetal2 lines side by side."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_pair")
    index = layout.layer(layer, datatype)
    width = 10.0
    length = 120.0
    cell.shapes(index).insert(db.DBox(0, 0, width, length))
    cell.shapes(index).insert(db.DBox(width + gap_um, 0, 2 * width + gap_um, length))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", help="layout to check")
    parser.add_argument("--top", help="top cell, when the GDS has several")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--demo", metavar="FOLDER",
                        help="write a failing (3 um) and a clean (6 um) line pair into FOLDER")
    arguments = parser.parse_args()

    layer, datatype = topmetal2_layer(arguments.layer_map)
    if arguments.demo:
        os.makedirs(arguments.demo, exist_ok=True)
        write_line_pair(os.path.join(arguments.demo, "tm2_close.gds"), 3.0, layer, datatype)
        write_line_pair(os.path.join(arguments.demo, "tm2_clear.gds"), 6.0, layer, datatype)
        print(f"wrote tm2_close.gds and tm2_clear.gds in {arguments.demo}")
        return 0
    if not arguments.gds:
        fail_to_run("name a GDS")

    top, shapes, wide_shapes, found = violations(arguments.gds, layer, datatype, arguments.top)
    lines = [
        f"TopMetal2 ({layer}/{datatype}) of {top} in {arguments.gds}",
        f"{shapes} merged shapes, {wide_shapes} wide parts (at least {WIDTH_UM} um)",
        f"rule: space at least {SPACE_UM} um where a wide line runs beside another for over {RUN_UM} um",
        "",
    ]
    if found:
        lines.append(f"{'space (um)':>10}  edge pair box (um)")
        for distance, left, bottom, right, top_edge in found:
            lines.append(f"{distance:10.3f}  ({left:.3f} {bottom:.3f}) ({right:.3f} {top_edge:.3f})")
        lines.append("")
        lines.append(f"FAIL {len(found)} TopMetal2 spacing violations")
    else:
        lines.append("PASS no TopMetal2 spacing violation")
    emit(lines, arguments.report)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
