#!/usr/bin/env python3
"""Copy of a derivative's placed DEF with one cell moved out of the region that an outline rule
keeps it in and dropped from the groups, for the placement check."""

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "floorplan"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_check  # noqa: E402
from check_spare_break import case_parser, name_pattern  # noqa: E402

CASES = ("select", "loads")


def move(text, name, x, y, units):
    start = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M)
    match = re.compile(r"^\s*-\s+%s\s" % name_pattern(name), re.M).search(text, start.end())
    if match is None:
        raise SystemExit("no component %s" % name)
    end = text.index(";", match.end())
    body, count = re.subn(r"(\+\s*PLACED\s*)\(\s*-?\d+\s+-?\d+\s*\)", r"\1( %d %d )" % (x * units, y * units),
                          text[match.start():end], count=1)
    if count != 1:
        raise SystemExit("component %s is not PLACED" % name)
    return text[:match.start()] + body + text[end:]


def drop_from_groups(text, name):
    start = re.search(r"^\s*GROUPS\s+\d+\s*;", text, re.M)
    end = re.compile(r"^\s*END\s+GROUPS\b", re.M).search(text, start.end())
    section, count = re.subn(r"(?<=\s)%s(?=\s)" % name_pattern(name), "", text[start.end():end.start()])
    if count > 1:
        raise SystemExit("%s stands %d times in the groups" % (name, count))
    return text[:start.end()] + section + text[end.start():], count


def main():
    arguments = case_parser(__doc__, CASES, platform=True).parse_args()

    plan = json.load(open(arguments.floorplan))
    layout = placement_check.Def(arguments.def_path)
    masters = placement_check.layout_masters(layout, os.path.join(arguments.platform, "lef"))

    def center(name):
        x, y, _ = layout.components[name]["place"]
        width, height = masters[layout.components[name]["master"]]["size"]
        return x + width / 2, y + height / 2

    # Lane: between the west band's stations and the macro field
    core = plan["core"]
    lane_x1 = core[0] + plan["bands_um"]["west"]
    lane_x = lane_x1 - plan["west_band"]["lane_um"] + 1.0

    if arguments.case == "select":
        if "select_cone" not in plan:
            raise SystemExit("%s states no select cone" % arguments.floorplan)
        rule = plan["select_cone"]
        boxes = plan["regions"][rule["region"]]
        cone = sorted(n for n in placement_check.select_cone(layout, masters, rule["start"], rule["end"])
                      if placement_check.inside(center(n), boxes))
        if not cone:
            raise SystemExit("no cell of the select cone stands in region %s" % rule["region"])
        name = cone[0]
        # Ten microns south of the region's lowest box, still in the lane's rows
        x, y = lane_x, min(b[1] for b in boxes) - 10.0
    else:
        if not plan.get("load_regions"):
            raise SystemExit("%s names no load regions" % arguments.floorplan)
        label = plan["load_regions"][0]
        boxes = plan["regions"][label]
        drivers, loads = placement_check.pin_directions(layout, masters)
        found = []
        for net, driver in drivers.items():
            sinks = loads.get(net, [])
            if (placement_check.REPEATER.match(layout.components[driver]["master"]) and sinks
                    and layout.net_use.get(net) != "CLOCK" and placement_check.inside(center(driver), boxes)
                    and all(placement_check.inside(center(c), boxes) for c, _ in sinks)):
                found.append(driver)
        if not found:
            raise SystemExit("no repeater of region %s has all its loads in it" % label)
        name = sorted(found)[0]
        x, y = lane_x, center(name)[1]

    text = open(arguments.def_path).read()
    text = move(text, name, x, y, layout.units)
    text, groups = drop_from_groups(text, name)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("region break %s: %s moved to (%.2f, %.2f) and dropped from %d groups" % (arguments.case, name, x, y, groups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
