#!/usr/bin/env python3
"""Placement picture of a DEF with the spare clusters marked, and with the spares and nets
that a metal-only change used when its record is given."""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

LAYERS = {
    "die": (1, 0x303030, 0x606060, 1),
    "cells": (2, 0x7f8c99, 0x7f8c99, 0),
    "macros": (3, 0x1f3050, 0x5070a0, 1),
    "spares": (4, 0xff2020, 0xff2020, 2),
    "used": (5, 0xffe000, 0xffe000, 2),
    "wires": (6, 0x20e0ff, 0x20e0ff, 1),
}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|FILL)")


def lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def net_wires(nets_text, names, units):
    """Wire segments of the named nets, from the routing of the DEF's NETS section."""
    segments = []
    for entry in re.split(r"\n\s*- ", nets_text):
        words = entry.split()
        if not words or words[0] not in names:
            continue
        for path in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            segments.extend(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--record", help="record of a metal-only change: its spares and nets are drawn")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    sizes = lef_sizes(args.lef_dir)
    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("leveret")
    index = {label: layout.layer(number, 0) for label, (number, _, _, _) in LAYERS.items()}
    top.shapes(index["die"]).insert(db.DBox(*die))

    # Cells and macros as boxes, spares gathered by cluster
    clusters = {}
    placed = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for name, master, x, y, orient in placed.findall(components):
        if SKIPPED.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        box = db.DBox(x0, y0, x0 + width, y0 + height)
        top.shapes(index["macros" if master.startswith("fakeram") else "cells"]).insert(box)
        cluster = re.match(r"^spare_(c\d+)_", name)
        if cluster:
            clusters[cluster.group(1)] = clusters.get(cluster.group(1), db.DBox()) + box
    for box in clusters.values():
        top.shapes(index["spares"]).insert(box.enlarged(1.5, 1.5))

    # Spares that the change used, and the wires of the nets that it routed
    used = set()
    changed = set()
    if args.record:
        for line in open(args.record):
            words = line.split()
            if words[:1] == ["spare"]:
                used.add(words[1])
            elif words[:1] == ["net"]:
                changed.add(words[1])
        if not used or not changed:
            raise SystemExit(f"{args.record} names no spare or no net")
        for name, master, x, y, orient in placed.findall(components):
            if name in used:
                width, height = sizes[master]
                x0, y0 = int(x) / units, int(y) / units
                top.shapes(index["used"]).insert(db.DBox(x0, y0, x0 + width, y0 + height).enlarged(0.8, 0.8))
        nets_text = text[text.index("\nNETS"):text.index("END NETS")]
        segments = net_wires(nets_text, changed, units)
        for (x0, y0), (x1, y1) in segments:
            top.shapes(index["wires"]).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(0.25, 0.25))
        print(f"spare_picture: {len(used)} used spares and {len(segments)} wire segments of {len(changed)} nets drawn")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    layer = view.begin_layers()
    styles = {number: style for number, *style in LAYERS.values()}
    while not layer.at_end():
        properties = layer.current().dup()
        fill, frame, width = styles[properties.source_layer]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if properties.source_layer == 1 else 0
        properties.width = width
        view.set_layer_properties(layer, properties)
        layer.next()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(*die))
    view.save_image(args.image, args.width, round(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"spare_picture: {len(clusters)} clusters marked in {args.image}")


if __name__ == "__main__":
    main()
