#!/usr/bin/env python3
"""Copy of a derivative's routed DEF with one macro clock driver moved, or one register put on
a net that feeds macro clock drivers, for the placement check."""

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "floorplan"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_check  # noqa: E402
from check_spare_break import DefText, case_parser  # noqa: E402

CASES = ("driver", "leaf")
SHIFT_UM = 40.0


def main():
    arguments = case_parser(__doc__, CASES, platform=True).parse_args()

    plan = json.load(open(arguments.floorplan))
    if plan.get("macro_drivers") != "tree":
        raise SystemExit("%s puts no macro clock drivers in the tree" % arguments.floorplan)
    layout = placement_check.Def(arguments.def_path)
    masters = placement_check.layout_masters(layout, os.path.join(arguments.platform, "lef"))
    drivers = sorted((n for n in layout.components if n.startswith(placement_check.MACRO_DRIVER_PREFIX)),
                     key=lambda n: int(n.rsplit("_", 1)[1]))
    if not drivers:
        raise SystemExit("no macro clock drivers in %s" % arguments.def_path)
    with open(arguments.def_path) as handle:
        text = DefText(handle.read())

    if arguments.case == "driver":
        # East by 40 um, or west where that would leave the die
        name = drivers[0]
        x, y, _ = layout.components[name]["place"]
        width = masters[layout.components[name]["master"]]["size"][0]
        shift = SHIFT_UM if x + SHIFT_UM + width <= layout.die[2] else -SHIFT_UM
        if not layout.die[0] <= x + shift:
            raise SystemExit("%s cannot move %.0f um inside the die" % (name, SHIFT_UM))
        text.move_component(name, round((x + shift) * layout.units), round(y * layout.units))
        report = "%s moved from (%.3f, %.3f) by %+.0f um in x" % (name, x, y, shift)
    else:
        net_of = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                net_of[(component, pin)] = net
        leaf = net_of[(drivers[0], "A")]
        slices = set()
        for driver in drivers:
            if net_of.get((driver, "A")) == leaf:
                macro = next(c for c, p in layout.nets[net_of[(driver, "Y")]] if p == "clk")
                slices.add(int(placement_check.SLICE_NAME.match(macro).group(1)))

        # A read enable flop of the first slice that has no driver on this leaf
        other = next((s for s in range(plan["slices"]) if s not in slices), None)
        if other is None:
            raise SystemExit("leaf %s takes the drivers of every slice" % leaf)
        pattern = re.compile(r"^g_slice\[%d\][./]u_slice[./]stage4_read_q" % other)
        register = next((c for c in sorted(layout.components) if pattern.match(c)), None)
        if register is None or (register, "CLK") not in net_of:
            raise SystemExit("no clocked read enable flop in slice %d" % other)
        old_net = net_of[(register, "CLK")]
        text.edit_net("NETS", old_net, remove=[(register, "CLK")])
        text.edit_net("NETS", leaf, add=[(register, "CLK")])
        report = "%s/CLK moved from %s to %s, which takes the drivers of slices %s" % (
            register, old_net, leaf, sorted(slices))

    with open(arguments.output, "w") as handle:
        handle.write(text.text)
    print("clock break %s: %s" % (arguments.case, report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
