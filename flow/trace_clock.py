#!/usr/bin/env python3
"""Clock trees of a build level by level, from the traces of flow/trace_clock.tcl."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict, namedtuple

Net = namedtuple("Net", "name level driver master x y fanout wire pin_cap wire_cap")
Load = namedtuple("Load", "net kind pin instance master x y early late slew pin_cap")
Cell = namedtuple("Cell", "instance master level kind output input_arrival")

MACRO_DRIVER = re.compile(r"^macro_clock_driver_\d+$")
SLICE = re.compile(r"^g_slice\[(\d+)\]\.")
INDEX = re.compile(r"\[\d+\]")
LOAD_KINDS = ("TREE", "SINK", "MACRO", "DATA")

# Register groups by instance prefix, in table order. The slices and then the macros' clock
# pins come after the ring node.
GROUP_PREFIXES = [
    ("root table", "u_root_table."),
    ("root encoder", "u_root_encoder."),
    ("request port", "stage1_"),
    ("result port", "res_"),
    ("ring node", "u_ring_node."),
    ("writer", "u_writer."),
    ("spare flops", "spare_"),
    ("reduction", "u_reduce."),
]
MACRO_GROUP = "macro clock pins"
OTHER_GROUP = "pipeline and other"
LEAF_BINS = [(1, 4), (5, 8), (9, 16), (17, 24), (25, 32), (33, 48), (49, None)]


class TraceError(Exception):
    pass


# Trace file

def number(text):
    return None if text == "-" else float(text)


class Tree:
    def __init__(self, path):
        self.path = path
        self.nets = {}
        self.loads = []
        self.read(path)
        self.connect()

    def read(self, path):
        if not os.path.isfile(path):
            raise TraceError("no such file: %s" % path)
        done = False
        self.clock = None
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.split()
                if done:
                    raise TraceError("%s:%d: a line after DONE" % (path, line_number))
                try:
                    self.read_line(fields)
                except (ValueError, IndexError, KeyError):
                    raise TraceError("%s:%d: cannot read the line: %s" % (path, line_number, line.rstrip()))
                done = fields == ["DONE"]
        if not done:
            raise TraceError("%s is cut short (no DONE line)" % path)
        if self.clock is None or not self.nets:
            raise TraceError("%s holds no clock or no nets" % path)

    def read_line(self, fields):
        tag = fields[0]
        if tag == "CLOCK" and len(fields) == 3 and self.clock is None:
            self.clock = fields[1]
            self.period = float(fields[2])
        elif tag == "NET" and len(fields) == 11 and self.clock is not None:
            net = Net(fields[1], int(fields[2]), fields[3], fields[4], float(fields[5]), float(fields[6]),
                      int(fields[7]), float(fields[8]), float(fields[9]), float(fields[10]))
            if net.name in self.nets:
                raise ValueError(net.name)
            self.nets[net.name] = net
        elif tag == "LOAD" and len(fields) == 11 and fields[2] in LOAD_KINDS and fields[1] in self.nets:
            instance = fields[3].rsplit("/", 1)[0]
            self.loads.append(Load(fields[1], fields[2], fields[3], instance, fields[4], float(fields[5]),
                                   float(fields[6]), number(fields[7]), number(fields[8]), float(fields[9]),
                                   float(fields[10])))
        elif fields != ["DONE"]:
            raise ValueError(tag)

    def connect(self):
        self.loads_of = defaultdict(list)
        for load in self.loads:
            self.loads_of[load.net].append(load)
        tree_inputs = {load.instance: load for load in self.loads if load.kind == "TREE"}

        self.cells = []
        self.output_of = {}
        for net in self.nets.values():
            if net.driver == "PORT":
                continue
            if net.driver not in tree_inputs:
                raise TraceError("%s: the driver %s of net %s is no tree load" % (self.path, net.driver, net.name))
            if MACRO_DRIVER.match(net.driver):
                kind = "macro driver"
            elif net.master.startswith("ICG"):
                kind = "gate"
            else:
                kind = "buffer"
            self.cells.append(Cell(net.driver, net.master, net.level, kind, net.name, tree_inputs[net.driver].late))
            self.output_of[net.driver] = net
        for instance in tree_inputs:
            if instance not in self.output_of:
                raise TraceError("%s: the tree cell %s drives no traced net" % (self.path, instance))

        self.registers = [load for load in self.loads if load.kind == "SINK"]
        self.macros = [load for load in self.loads if load.kind == "MACRO"]
        self.leaves = [net for net in self.nets.values() if any(load.kind == "SINK" for load in self.loads_of[net.name])]

    def cells_of(self, kind):
        return [cell for cell in self.cells if cell.kind == kind]

    def levels(self):
        return sorted({cell.level for cell in self.cells})

    def subtree(self, net_name):
        pending = [net_name]
        while pending:
            net = self.nets[pending.pop()]
            yield net
            for load in self.loads_of[net.name]:
                if load.kind == "TREE":
                    pending.append(self.output_of[load.instance].name)

    def macro_slices(self, driver):
        slices = []
        for load in self.loads_of[self.output_of[driver].name]:
            match = SLICE.match(load.instance)
            if load.kind == "MACRO" and match:
                slices.append(int(match.group(1)))
        return slices


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def group_of(load):
    if load.kind == "MACRO":
        return MACRO_GROUP
    match = SLICE.match(load.instance)
    if match:
        return "slice %s" % match.group(1)
    for name, prefix in GROUP_PREFIXES:
        if load.instance.startswith(prefix):
            return name
    return OTHER_GROUP


def group_order(names):
    ahead = [name for name, _ in GROUP_PREFIXES[:5]]
    behind = [MACRO_GROUP] + [name for name, _ in GROUP_PREFIXES[5:]] + [OTHER_GROUP]

    def key(name):
        if name in ahead:
            return (0, ahead.index(name))
        if name.startswith("slice "):
            return (1, int(name.split()[1]))
        return (2, behind.index(name))
    return sorted(names, key=key)


# Figures

def mean(values):
    return sum(values) / len(values) if values else None


def fmt(value, digits=1, sign=""):
    if value is None:
        return "--"
    if isinstance(value, int):
        return ("{:%s,}" % sign).format(value)
    return ("{:%s,.{}f}" % sign).format(value, digits)


def signed(value, digits=1):
    return fmt(value, digits, "+")


def spread(values, digits=1):
    if not values:
        return "--"
    return "%s to %s" % (fmt(min(values), digits), fmt(max(values), digits))


def arrivals(loads):
    return [load.late for load in loads if load.late is not None]


def clock_wire(tree):
    if any(net.wire < 0 for net in tree.nets.values()):
        return None
    return sum(net.wire for net in tree.nets.values())


def read_power(path):
    """Total power in watts by instance, from sign-off's per-instance power table."""
    if not os.path.isfile(path):
        raise TraceError("no such file: %s" % path)
    power = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:1] != ["instance"] or header[-1].strip() != "total_w":
            raise TraceError("%s has no instance and total_w columns" % path)
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[-1])
            except (ValueError, IndexError):
                raise TraceError("%s:%d: cannot read the line: %s" % (path, line_number, line.rstrip()))
    return power


def tree_power(tree, power):
    """Power of the tree's own cells (buffers, gates, macro drivers) in mW: each cell's internal
    and leakage power and the switching power of the net that it drives."""
    missing = [cell.instance for cell in tree.cells if cell.instance not in power]
    if missing:
        raise TraceError("%d tree cells of %s are not in the power table, such as %s"
                         % (len(missing), tree.clock, missing[0]))
    return 1000 * sum(power[cell.instance] for cell in tree.cells)


def totals(tree, power=None):
    times = arrivals(tree.registers)
    slews = [load.slew for load in tree.registers]
    rows = [] if power is None else [("tree cell power at TT (mW)", tree_power(tree, power), 3)]
    return rows + [
        ("buffers and inverters", len(tree.cells_of("buffer")), 0),
        ("clock gates", len(tree.cells_of("gate")), 0),
        ("macro clock drivers", len(tree.cells_of("macro driver")), 0),
        ("deepest net level", max(net.level for net in tree.nets.values()), 0),
        ("leaves", len(tree.leaves), 0),
        ("register sinks", len(tree.registers), 0),
        ("macro clock pins", len(tree.macros), 0),
        ("mean register arrival (ps)", mean(times), 1),
        ("earliest register arrival (ps)", min(times) if times else None, 1),
        ("latest register arrival (ps)", max(times) if times else None, 1),
        ("register skew (ps)", max(times) - min(times) if times else None, 1),
        ("worst register clock slew (ps)", max(slews) if slews else None, 1),
        ("clock wire (um)", clock_wire(tree), 0),
    ]


def level_rows(tree):
    rows = {}
    for level in tree.levels():
        cells = [cell for cell in tree.cells if cell.level == level]
        nets = [tree.nets[cell.output] for cell in cells]
        masters = Counter(cell.master for cell in cells).most_common()
        mix = ", ".join("%d %s" % (count, master) for master, count in masters[:3])
        if len(masters) > 3:
            mix += ", %d other" % sum(count for _, count in masters[3:])
        fanouts = [net.fanout for net in nets]
        wires = [net.wire for net in nets]
        inputs = [cell.input_arrival for cell in cells if cell.input_arrival is not None]
        rows[level] = {
            "cells": len(cells),
            "buffers": sum(cell.kind == "buffer" for cell in cells),
            "gates": sum(cell.kind == "gate" for cell in cells),
            "drivers": sum(cell.kind == "macro driver" for cell in cells),
            "mix": mix,
            "fanout": "%d / %s / %d" % (min(fanouts), fmt(mean(fanouts)), max(fanouts)),
            "wire": fmt(sum(wires), 0) if min(wires) >= 0 else "not routed",
            "input mean": mean(inputs),
            "input range": spread(inputs),
        }
    return rows


def group_rows(tree):
    groups = defaultdict(list)
    for load in tree.registers + tree.macros:
        groups[group_of(load)].append(load)
    rows = {}
    for name in group_order(groups):
        loads = groups[name]
        times = arrivals(loads)
        depths = [tree.nets[load.net].level for load in loads]
        rows[name] = {
            "count": len(loads),
            "min": min(times) if times else None,
            "mean": mean(times),
            "max": max(times) if times else None,
            "slew": max(load.slew for load in loads),
            "depth": "%d" % min(depths) if min(depths) == max(depths) else "%d to %d" % (min(depths), max(depths)),
        }
    return rows


def gate_rows(tree):
    patterns = defaultdict(list)
    for gate in tree.cells_of("gate"):
        output = tree.output_of[gate.instance]
        registers = []
        for net in tree.subtree(output.name):
            registers += [net.level - output.level for load in tree.loads_of[net.name] if load.kind == "SINK"]
        patterns[INDEX.sub("[i]", gate.instance)].append(registers)
    rows = []
    for pattern in sorted(patterns):
        counts = [len(registers) for registers in patterns[pattern]]
        depths = [depth for registers in patterns[pattern] for depth in registers]
        rows.append([pattern, fmt(len(counts)), fmt(sum(counts)),
                     "%d / %s / %d" % (min(counts), fmt(mean(counts)), max(counts)),
                     spread(depths, 0) if depths and min(depths) != max(depths) else fmt(depths[0] if depths else None)])
    return rows


def leaf_bins(tree):
    sinks = [sum(load.kind == "SINK" for load in tree.loads_of[net.name]) for net in tree.leaves]
    rows = []
    for low, high in LEAF_BINS:
        inside = [count for count in sinks if count >= low and (high is None or count <= high)]
        label = "%d or more" % low if high is None else "%d to %d" % (low, high)
        rows.append([label, fmt(len(inside)), fmt(sum(inside))])
    return sinks, rows


def driver_leaf_rows(tree):
    rows = []
    for net in sorted(tree.nets.values(), key=lambda net: natural_key(net.name)):
        loads = tree.loads_of[net.name]
        drivers = [load for load in loads if load.kind == "TREE" and MACRO_DRIVER.match(load.instance)]
        if not drivers:
            continue
        groups = Counter(group_of(load) for load in loads if load.kind == "SINK")
        sinks = ", ".join("%s (%d)" % (name, groups[name]) for name in group_order(groups)) or "none"
        slices = sorted(number for driver in drivers for number in tree.macro_slices(driver.instance))
        # Pin loads from Liberty on both sides, so that the two figures differ by the drivers alone
        total = net.wire_cap + sum(load.pin_cap for load in loads)
        without = total - sum(driver.pin_cap for driver in drivers)
        rows.append([net.name, "%s (%s)" % (net.driver, net.master), fmt(net.level), sinks,
                     ", ".join(str(number) for number in slices), fmt(total, 2), fmt(without, 2),
                     fmt(max(load.slew for load in loads))])
    return rows


# Report

def list_table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return "%s\n%s\n" % (text, mark * len(text))


def total_cell(name, value, digits):
    if value is None and "wire" in name:
        return "not routed"
    return fmt(value, digits)


def text_cell(value):
    return fmt(value, 1) if not isinstance(value, str) else value


def tree_sections(tree, power=None):
    parts = [heading("Totals", "~"), list_table(
        "Totals of %s" % tree.clock, ["Figure", "Value"],
        [[name, total_cell(name, value, digits)] for name, value, digits in totals(tree, power)])]
    if power is not None:
        parts.append("The tree cell power is the sum of sign-off's per-instance power over the tree's buffers, "
                     "inverters, clock gates and macro clock drivers: their internal and leakage power and the "
                     "switching power of the nets that they drive, register clock pins included. The port's own "
                     "net has no driver in the block and is left out.")

    levels = level_rows(tree)
    parts += [heading("Levels", "~"), list_table(
        "Tree cells of %s by level" % tree.clock,
        ["Level", "Cells", "Buffers", "Gates", "Macro drivers", "Cell mix", "Fan-out min / mean / max",
         "Wire (um)", "Input arrival mean (ps)", "Input arrival range (ps)"],
        [[fmt(level), fmt(row["cells"]), fmt(row["buffers"]), fmt(row["gates"]), fmt(row["drivers"]), row["mix"],
          row["fanout"], row["wire"], fmt(row["input mean"]), row["input range"]] for level, row in levels.items()])]

    groups = group_rows(tree)
    parts += [heading("Sink groups", "~"), list_table(
        "Sink groups of %s" % tree.clock,
        ["Group", "Sinks", "Earliest (ps)", "Mean (ps)", "Latest (ps)", "Worst slew (ps)", "Net level"],
        [[name, fmt(row["count"]), fmt(row["min"]), fmt(row["mean"]), fmt(row["max"]), fmt(row["slew"]),
          row["depth"]] for name, row in groups.items()])]

    parts.append(heading("Clock gates", "~"))
    gates = gate_rows(tree)
    if gates:
        parts.append("The depth counts the tree cells between a gate's output and its registers.")
        parts.append(list_table(
            "Clock gates of %s" % tree.clock,
            ["Gate", "Gates", "Registers", "Registers per gate min / mean / max", "Depth"], gates))
    else:
        parts.append("The tree has no clock gates.\n")

    parts.append(heading("Leaves", "~"))
    sinks, bins = leaf_bins(tree)
    if sinks:
        parts.append("The %s leaves drive %s to %s registers each, %s on average."
                     % (fmt(len(sinks)), fmt(min(sinks)), fmt(max(sinks)), fmt(mean(sinks))))
    parts.append(list_table("Registers per leaf of %s" % tree.clock, ["Registers", "Leaves", "Sinks"], bins))
    drivers = driver_leaf_rows(tree)
    if drivers:
        parts.append("The load is the pin and wire capacitance of the leaf net, with and without the input "
                     "pins of the macro clock drivers on it. The slew is the worst over every pin of the net.")
        parts.append(list_table(
            "Leaves of %s that feed macro clock drivers" % tree.clock,
            ["Leaf net", "Driver", "Level", "Registers by group", "Macro driver slices", "Load (fF)",
             "Load less drivers (fF)", "Worst slew (ps)"], drivers))
    else:
        parts.append("No leaf feeds a macro clock driver.")
    return parts


def difference(this, other):
    if this is None or other is None:
        return None
    return this - other


def comparison_sections(tree, reference, names, folder):
    this_name, other_name = names
    rows = []
    for (name, value, digits), (_, other, _) in zip(totals(tree), totals(reference)):
        rows.append([name, total_cell(name, value, digits), total_cell(name, other, digits),
                     signed(difference(value, other), digits)])
    parts = [heading("Against the reference", "~"),
             "The reference build is %s at the same stage, in the columns headed %s. Differences are this "
             "build less the reference." % (folder, other_name),
             list_table("Totals of %s side by side" % tree.clock, ["Figure", this_name, other_name, "Difference"], rows)]

    levels = level_rows(tree)
    other_levels = level_rows(reference)
    empty = {"cells": 0, "buffers": 0, "gates": 0, "drivers": 0, "input mean": None}
    rows = []
    for level in sorted(set(levels) | set(other_levels)):
        this = levels.get(level, empty)
        other = other_levels.get(level, empty)
        rows.append([fmt(level), fmt(this["buffers"]), fmt(other["buffers"]),
                     signed(this["buffers"] - other["buffers"]),
                     "%d / %d" % (this["gates"], other["gates"]), "%d / %d" % (this["drivers"], other["drivers"]),
                     fmt(this["input mean"]), fmt(other["input mean"])])
    parts.append(list_table(
        "Levels of %s side by side" % tree.clock,
        ["Level", "Buffers, %s" % this_name, "Buffers, %s" % other_name, "Buffer difference",
         "Gates", "Macro drivers", "Input arrival, %s (ps)" % this_name, "Input arrival, %s (ps)" % other_name],
        rows))

    groups = group_rows(tree)
    other_groups = group_rows(reference)
    rows = []
    for name in group_order(set(groups) | set(other_groups)):
        this = groups.get(name)
        other = other_groups.get(name)
        pair = lambda key: "%s / %s" % (text_cell(this[key]) if this else "--", text_cell(other[key]) if other else "--")
        rows.append([name, pair("count"), pair("mean"), pair("max"),
                     signed(difference(this["mean"] if this else None, other["mean"] if other else None)),
                     pair("slew"), pair("depth")])
    parts.append(list_table(
        "Sink groups of %s side by side (this build / reference)" % tree.clock,
        ["Group", "Sinks", "Mean arrival (ps)", "Latest arrival (ps)", "Mean difference (ps)", "Worst slew (ps)",
         "Net level"], rows))
    return parts


def summary(tree, reference, power=None):
    figures = {name: value for name, value, _ in totals(tree, power)}
    line = ("%s: %s buffers, %s gates, %s macro drivers, %s levels, %s leaves, %s registers; "
            "arrival %s to %s ps (mean %s, skew %s), worst slew %s ps"
            % (tree.clock, fmt(figures["buffers and inverters"]), fmt(figures["clock gates"]),
               fmt(figures["macro clock drivers"]), fmt(figures["deepest net level"]), fmt(figures["leaves"]),
               fmt(figures["register sinks"]), fmt(figures["earliest register arrival (ps)"]),
               fmt(figures["latest register arrival (ps)"]), fmt(figures["mean register arrival (ps)"]),
               fmt(figures["register skew (ps)"]), fmt(figures["worst register clock slew (ps)"])))
    if power is not None:
        line += ", tree cell power %s mW at TT" % fmt(figures["tree cell power at TT (mW)"], 3)
    lines = [line]
    if reference is not None:
        other = {name: value for name, value, _ in totals(reference)}
        lines.append("  reference: %s buffers, %s levels, arrival mean %s ps, skew %s ps"
                     % (fmt(other["buffers and inverters"]), fmt(other["deepest net level"]),
                        fmt(other["mean register arrival (ps)"]), fmt(other["register skew (ps)"])))
        levels = level_rows(tree)
        other_levels = level_rows(reference)
        steps = ["%d:%s" % (level, signed(levels.get(level, {"buffers": 0})["buffers"]
                                          - other_levels.get(level, {"buffers": 0})["buffers"]))
                 for level in sorted(set(levels) | set(other_levels))]
        lines.append("  buffers by level, less the reference: " + " ".join(steps))
    return "\n".join(lines)


def write_report(arguments):
    trees = [Tree(os.path.join(arguments.traces, "%s.txt" % clock)) for clock in arguments.clocks]
    references = [None] * len(trees)
    if arguments.reference_traces:
        references = [Tree(os.path.join(arguments.reference_traces, "%s.txt" % clock)) for clock in arguments.clocks]
    for tree, clock in zip(trees + [tree for tree in references if tree], arguments.clocks * 2):
        if tree.clock != clock:
            raise TraceError("%s traces clock %s, not %s" % (tree.path, tree.clock, clock))

    power = read_power(arguments.power) if arguments.power else None
    parasitics = "the extracted parasitics" if arguments.stage == "6_final" else "placement estimates"
    parts = [heading("Clock trees of %s" % arguments.name, "="),
             "These are the clock trees of %s at stage %s, traced from each clock port through buffers, inverters and clock "
             "gates down to the register and macro clock pins. Arrivals and slews are late rise figures at SS with "
             "%s. A cell's level counts the tree cells from the port up to and including it, and a net has the level "
             "of its driver, so the port's own net is at level 0. A leaf is a net that drives registers."
             % (arguments.folder, arguments.stage, parasitics)]
    for tree, reference in zip(trees, references):
        parts.append(heading("%s (%s ps)" % (tree.clock, fmt(tree.period, 0)), "-"))
        parts += tree_sections(tree, power)
        if reference is not None:
            parts += comparison_sections(tree, reference, (arguments.name, arguments.reference_name),
                                         arguments.reference_folder)

    with open(arguments.out, "w") as handle:
        handle.write("\n\n".join(part.strip("\n") for part in parts) + "\n")
    for tree, reference in zip(trees, references):
        print(summary(tree, reference, power))
    print("report: %s" % arguments.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--traces", required=True, help="folder of the build's CLOCK.txt traces")
    parser.add_argument("--name", required=True, help="the build's short name in the tables")
    parser.add_argument("--folder", required=True, help="the build folder")
    parser.add_argument("--reference-traces", help="folder of the reference build's traces")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--reference-folder", default="")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--power", help="sign-off's per-instance power table of the build (power/instances.tsv)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        write_report(arguments)
    except TraceError as error:
        print("trace-clock: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
