#!/usr/bin/env python3
"""SLVT share of the cells and utilization of the core, from a DEF or a netlist."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import common  # noqa: E402
import netlist as netlist_reader  # noqa: E402

SLVT_LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def lef_sizes(platform):
    sizes = {}
    sites = {}
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    paths += [os.path.join(platform, "lef", name + ".lef") for name in common.design().get("macros", [])]
    for path in paths:
        if not os.path.exists(path):
            raise common.CheckError("missing LEF %s" % path)
        with open(path) as handle:
            current = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    current = (words[0], words[1])
                elif len(words) >= 4 and words[0] == "SIZE" and current is not None:
                    target = sizes if current[0] == "MACRO" else sites
                    target.setdefault(current[1], (float(words[1]), float(words[3])))
                elif len(words) >= 2 and words[0] == "END" and current is not None and words[1] == current[1]:
                    current = None
    return sizes, sites


def def_contents(path, sites):
    text, scale = common.read_def(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise common.CheckError("%s has no COMPONENTS section" % path)
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise common.CheckError("cannot read component %r" % statement.strip()[:80])
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise common.CheckError("DEF declares %s components and lists %d" % (section.group(1), len(masters)))
    box = None
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        site, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        if site not in sites:
            raise common.CheckError("row site %s is not in the LEF" % site)
        width, height = sites[site]
        count_x = int(match.group(5) or 1)
        count_y = int(match.group(6) or 1)
        step_x = int(match.group(7) or 0) or width * scale
        step_y = int(match.group(8) or 0) or height * scale
        right = x + (count_x - 1) * step_x + width * scale
        top = y + (count_y - 1) * step_y + height * scale
        row = (x, y, right, top)
        box = row if box is None else (min(box[0], x), min(box[1], y), max(box[2], right), max(box[3], top))
    if box is None:
        raise common.CheckError("%s has no rows" % path)
    core_area = (box[2] - box[0]) * (box[3] - box[1]) / scale / scale
    return masters, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or netlist")
    parser.add_argument("--max-utilization", type=float, help="bound on utilization, percent")
    parser.add_argument("--platform", default=None)
    arguments = parser.parse_args()

    platform = common.platform_dir(arguments.platform)
    try:
        sizes, sites = lef_sizes(platform)
        if not os.path.exists(arguments.design):
            raise common.CheckError("no such file: %s" % arguments.design)
        if arguments.design.endswith(".def"):
            masters, core_area = def_contents(arguments.design, sites)
        else:
            netlist, _, _ = common.read_design(arguments.design, platform)
            masters = [instance.master for instance in netlist.instances.values()]
            core_area = None
        macro_names = set(common.design().get("macros", []))
        counts = {}
        area = {"logic": 0.0, "physical": 0.0, "macro": 0.0, "fill": 0.0}
        macros = 0
        physical = 0
        for master in masters:
            if master not in sizes:
                raise common.CheckError("no LEF size for %s" % master)
            width, height = sizes[master]
            if master in macro_names:
                macros += 1
                area["macro"] += width * height
                continue
            if PHYSICAL.match(master):
                physical += 1
                area["fill" if master.startswith("FILLER") or master.startswith("DECAP") else "physical"] += \
                    width * height
                continue
            flavor = FLAVOR.search(master)
            if flavor is None:
                raise common.CheckError("cannot tell the threshold flavor of %s" % master)
            counts[flavor.group(1)] = counts.get(flavor.group(1), 0) + 1
            area["logic"] += width * height
    except (common.CheckError, netlist_reader.NetlistError, OSError) as error:
        print("cell_mix: FAIL (%s)" % error)
        return 2

    cells = sum(counts.values())
    if cells == 0:
        print("cell_mix: FAIL (no standard cells in %s)" % arguments.design)
        return 2
    slvt = counts.get("SL", 0)
    share = 100.0 * slvt / cells
    print("design %s: %d standard cells, %d macros, %d tap, fill and decap cells"
          % (arguments.design, cells, macros, physical))
    print()
    print("%-8s %8s %8s" % ("flavor", "cells", "share"))
    for flavor, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if counts.get(flavor):
            print("%-8s %8d %7.1f%%" % (label, counts[flavor], 100.0 * counts[flavor] / cells))
    print()
    print("cell area %.1f um2, macro area %.1f um2, taps %.1f um2" % (area["logic"], area["macro"], area["physical"]))
    failed = False
    if share > SLVT_LIMIT_PCT:
        print("SLVT share %.1f%% is above %.0f%%" % (share, SLVT_LIMIT_PCT))
        failed = True
    else:
        print("SLVT share %.1f%% (at most %.0f%%)" % (share, SLVT_LIMIT_PCT))
    if core_area is not None:
        utilization = 100.0 * (area["logic"] + area["physical"] + area["macro"]) / core_area
        print("core %.1f um2, utilization %.1f%% (cells, taps and macros, without fill and decap)"
              % (core_area, utilization))
        if arguments.max_utilization is not None and utilization > arguments.max_utilization:
            print("utilization is above %.1f%%" % arguments.max_utilization)
            failed = True
    else:
        print("utilization needs a DEF")
        if arguments.max_utilization is not None:
            failed = True
    if failed:
        print("cell_mix: FAIL")
        return 1
    print("cell_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
