#!/usr/bin/env python3
"""Clock insertion delay of each clock pin, from the block's timing models."""

import re
import sys

CLOCKS = ("clk", "ring_clk")
TRANSITIONS_PS = (10.0, 20.0, 40.0)


def block(text, start):
    """The text between the brace after start and its matching brace."""
    open_at = text.index("{", start)
    depth = 0
    for at in range(open_at, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:at]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def interpolate(index, values, point):
    if point <= index[0]:
        return values[0]
    for at in range(1, len(index)):
        if point <= index[at]:
            share = (point - index[at - 1]) / (index[at] - index[at - 1])
            return values[at - 1] + share * (values[at] - values[at - 1])
    return values[-1]


def insertion(path):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if unit is None or unit.group(1) != "ps":
        raise ValueError("%s: time unit is not 1ps" % path)
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = block(text, match.end())
        index = re.search(r'index_1\("([^"]*)"\)', body)
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        if index and variable and variable.group(1) == "input_net_transition":
            templates[match.group(1)] = numbers(index.group(1))
    found = {}
    for clock in CLOCKS:
        match = re.search(r'pin\("%s"\)' % clock, text)
        if match is None:
            raise ValueError("%s: no pin %s" % (path, clock))
        pin = block(text, match.end())
        for timing in re.finditer(r"timing\(\)", pin):
            arc = block(pin, timing.end())
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if kind is None or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for edge in ("cell_rise", "cell_fall"):
                table = re.search(r"%s\((\w+)\)\s*\{\s*values\(([^)]*)\)" % edge, arc)
                if table is None or table.group(1) not in templates:
                    raise ValueError("%s: %s %s has no table on input transition" % (path, clock, edge))
                found[(clock, kind.group(1)[:3], edge[5:])] = (templates[table.group(1)], numbers(table.group(2)))
        for bound in ("min", "max"):
            if (clock, bound, "rise") not in found:
                raise ValueError("%s: pin %s has no %s_clock_tree_path" % (path, clock, bound))
    return found


def main():
    print("clock insertion delay in ps (rising clock edge), min / max clock tree path, at an input transition of")
    print("%-10s %-8s %s" % ("clock", "model", "  ".join("%15s" % ("%g ps" % point) for point in TRANSITIONS_PS)))
    for path in sys.argv[1:]:
        try:
            found = insertion(path)
        except (OSError, ValueError) as error:
            print("handoff_insertion: %s" % error, file=sys.stderr)
            return 1
        name = re.sub(r"^.*_(\w+)\.lib$", r"\1", path)
        for clock in CLOCKS:
            cells = []
            for point in TRANSITIONS_PS:
                low = interpolate(*found[(clock, "min", "rise")], point)
                high = interpolate(*found[(clock, "max", "rise")], point)
                cells.append("%7.1f / %5.1f" % (low, high))
            print("%-10s %-8s %s" % (clock, name, "  ".join(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
