#!/usr/bin/env python3
"""Moves one M6 wire of a layout and expects the layer compare to refuse it."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

M6 = (60, 0)
ALLOWED = "M1,M2,M3,M4,M5,V1,V2,V3,V4"
COMPARE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "layer_compare.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("workdir")
    parser.add_argument("--step", type=float, default=0.036, help="shift along x in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    index = layout.find_layer(*M6)
    wires = [shape for shape in top.shapes(index).each() if not shape.is_text()] if index is not None else []
    if not wires:
        print("layer case: %s has no M6 shape in its top cell" % arguments.gds)
        return 1

    # The wire nearest the lower left corner, so the choice is the same on every run
    wire = min(wires, key=lambda shape: (shape.bbox().left, shape.bbox().bottom, str(shape)))
    before = wire.bbox()
    step = round(arguments.step / layout.dbu)
    wire.transform(db.Trans(step, 0))
    print("layer case: M6 wire (%.3f, %.3f) to (%.3f, %.3f) um moved by %.3f um along x" % (
        before.left * layout.dbu, before.bottom * layout.dbu, before.right * layout.dbu, before.top * layout.dbu,
        step * layout.dbu))

    os.makedirs(arguments.workdir, exist_ok=True)
    moved = os.path.join(arguments.workdir, "m6_moved.gds")
    layout.write(moved)

    report = os.path.join(arguments.workdir, "m6_moved.txt")
    run = subprocess.run([sys.executable, "-B", COMPARE, arguments.gds, moved, "--allow", ALLOWED, "--report", report],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout, end="")
    changed = next((line.split(":", 1)[1].split() for line in run.stdout.splitlines()
                    if line.strip().startswith("changed layers:")), None)
    if run.returncode == 1 and changed == ["M6"]:
        print("layer case: refused as intended (exit 1, changed layers M6)")
        return 0
    print("layer case: NOT refused as intended (exit %d, changed layers %s)" % (run.returncode, changed))
    return 1


if __name__ == "__main__":
    sys.exit(main())
