#!/usr/bin/env python3
"""Copy of a DEF with spare clusters, broken in one way for the spare check."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import spare_check  # noqa: E402

CASES = ("short", "loaded", "reach", "rail", "chain", "tie", "eco", "ring")


def case_parser(description, cases, platform=False):
    """The case makers' command line: the DEF, its outline file, the case and the copy to write"""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("floorplan")
    parser.add_argument("case", choices=cases)
    parser.add_argument("output")
    if platform:
        parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7"))
    return parser


def name_pattern(name):
    return "".join(ch if ch.isalnum() or ch == "_" else r"\\?" + re.escape(ch) for ch in name)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def connection(instance, pin):
    return re.compile(r"\(\s*%s\s+%s\s*\)" % (name_pattern(instance), re.escape(pin)))


class DefText:
    def __init__(self, text):
        self.text = text

    def bounds(self, keyword):
        start = re.search(r"^\s*%s\s+\d+\s*;[^\n]*\n" % keyword, self.text, re.M)
        end = re.compile(r"^\s*END\s+%s\b" % keyword, re.M).search(self.text, start.end())
        return start, end.start()

    def statement(self, keyword, name):
        start, end = self.bounds(keyword)
        match = re.compile(r"^\s*-\s+%s\s" % name_pattern(name), re.M).search(self.text, start.end(), end)
        if match is None:
            raise SystemExit("no %s statement for %s" % (keyword, name))
        return match.start(), self.text.index(";", match.end()) + 1

    def edit_net(self, keyword, name, remove=(), add=()):
        begin, end = self.statement(keyword, name)
        body = self.text[begin:end]
        head, plus, tail = body.partition("+")
        if not plus:
            head, tail = body[:-1], ";"
        for instance, pin in remove:
            head, count = connection(instance, pin).subn("", head, count=1)
            if count != 1:
                raise SystemExit("%s/%s is not on net %s" % (instance, pin, name))
        head = head.rstrip() + "".join(" ( %s %s )" % (escaped(instance), pin) for instance, pin in add) + " "
        self.text = self.text[:begin] + head + plus + tail + self.text[end:]

    def add_net(self, name, connections):
        start, end = self.bounds("NETS")
        count = int(re.search(r"NETS\s+(\d+)", start.group(0)).group(1))
        line = "    - %s %s + USE SIGNAL ;\n" % (name, " ".join("( %s %s )" % (escaped(instance), pin) for instance, pin in connections))
        self.text = (self.text[:start.start()] + start.group(0).replace(str(count), str(count + 1), 1)
                     + self.text[start.end():end] + line + self.text[end:])

    def remove_component(self, name):
        begin, end = self.statement("COMPONENTS", name)
        end = self.text.index("\n", end) + 1 if self.text[end:end + 1] == "\n" else end
        self.text = self.text[:begin] + self.text[end:]
        start, _ = self.bounds("COMPONENTS")
        count = int(re.search(r"COMPONENTS\s+(\d+)", start.group(0)).group(1))
        self.text = (self.text[:start.start()] + start.group(0).replace(str(count), str(count - 1), 1)
                     + self.text[start.end():])

    def move_component(self, name, x, y):
        begin, end = self.statement("COMPONENTS", name)
        body = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "( %d %d )" % (x, y), self.text[begin:end], count=1)
        self.text = self.text[:begin] + body + self.text[end:]


def nearest_inputs(layout, check, gate):
    """First input pins of the logic gates around a spare, nearest first."""
    x, y = layout.components[gate][1:3]
    candidates = []
    for name, (master, cell_x, cell_y, _, _) in layout.components.items():
        if name.startswith(check.prefix) or cell_x is None or check.kind(name) != "gate":
            continue
        pin = layout.pins(name, "INPUT")[0]
        if (name, pin) in layout.net_of:
            candidates.append((abs(cell_x - x) + abs(cell_y - y), name, pin))
    return sorted(candidates)


def main():
    parser = case_parser(__doc__, CASES)
    parser.add_argument("--record", help="ECO record of the eco case, with one pin on the wrong net")
    parser.add_argument("--good-record", help="the eco case's record as the DEF has it")
    arguments = parser.parse_args()
    if arguments.case == "eco" and not arguments.record:
        parser.error("the eco case needs --record")

    with open(arguments.floorplan) as handle:
        plan = json.load(handle)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    masters = spare_check.read_kit(os.path.join(flow_home, "platforms", "asap7", "lef"))
    layout = spare_check.Layout(arguments.def_path, masters)
    check = spare_check.Check(layout, plan, "routed")
    check.read_clusters()
    with open(arguments.def_path) as handle:
        text = DefText(handle.read())

    # The first cluster of the core domain with every cell in place
    cluster = next((item for item in check.clusters if item["domain"] == "clk" and all(
        "%s%s_%s" % (check.prefix, item["name"], kind) in layout.components for kind, _ in check.mix)), None)
    if cluster is None:
        raise SystemExit("no complete clk cluster in %s" % arguments.def_path)
    prefix = "%s%s_" % (check.prefix, cluster["name"])
    gates = [prefix + kind for kind, _ in check.mix if check.roles[kind] == "gate"
             and len(layout.pins(prefix + kind, "INPUT")) >= 2]
    flops = [prefix + kind for kind, _ in check.mix if check.roles[kind] == "flop"]
    gate = gates[0]

    if arguments.case == "short":
        for pin in layout.pins(gate, "INPUT") + layout.pins(gate, "OUTPUT"):
            if (gate, pin) in layout.net_of:
                text.edit_net("NETS", layout.net_of[(gate, pin)], remove=[(gate, pin)])
            if (gate, pin) in layout.special:
                text.edit_net("SPECIALNETS", layout.special[(gate, pin)], remove=[(gate, pin)])
        text.remove_component(gate)
        print("short: %s removed from cluster %s" % (gate, cluster["name"]))

    elif arguments.case == "loaded":
        output = layout.pins(gate, "OUTPUT")[0]
        _, victim, pin = nearest_inputs(layout, check, gate)[0]
        old_net = layout.net_of[(victim, pin)]
        text.edit_net("NETS", old_net, remove=[(victim, pin)])
        own_net = layout.net_of.get((gate, output))
        if own_net is None:
            text.add_net(gate + "_load", [(gate, output), (victim, pin)])
        else:
            text.edit_net("NETS", own_net, add=[(victim, pin)])
        print("loaded: %s/%s taken off net %s and driven by %s/%s" % (victim, pin, old_net, gate, output))

    elif arguments.case == "reach":
        reach = float(plan["spares"]["reach_um"])
        centres = [check.centre(item) for item in check.clusters if item["domain"] == "clk"
                   and all("%s%s_%s" % (check.prefix, item["name"], kind) in layout.components for kind, _ in check.mix)]
        centres = [centre for centre in centres if centre]
        die = [float(value) / layout.units for value in
               re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text.text).groups()]
        best = None
        steps = 60
        for row in range(steps + 1):
            for column in range(steps + 1):
                point = (die[0] + (die[2] - die[0]) * column / steps, die[1] + (die[3] - die[1]) * row / steps)
                distance = min(abs(point[0] - cx) + abs(point[1] - cy) for cx, cy in centres)
                if best is None or distance > best[0]:
                    best = (distance, point)
        distance, point = best
        # A layout whose clusters reach every corner of the die leaves no such point inside it
        if distance <= reach + 5:
            point = (die[2] + reach, die[3] + reach)
            distance = min(abs(point[0] - cx) + abs(point[1] - cy) for cx, cy in centres)
        domain, _ = check.domains()
        victim = next(name for name in sorted(layout.components) if domain.get(name) == "clk"
                      and check.kind(name) == "gate" and check.logic_cell(name)
                      and layout.components[name][1] is not None)
        text.move_component(victim, round(point[0] * layout.units), round(point[1] * layout.units))
        print("reach: %s moved to (%.3f, %.3f), %.2f um from the nearest clk cluster" % (
            victim, point[0], point[1], distance))

    elif arguments.case == "ring":
        # Every ring_clk cluster goes to the south-west corner of the core, as a whole, which
        # leaves the ring node and the far channels out of any ring reach
        if "ring_reach_um" not in plan["spares"]:
            raise SystemExit("the ring case needs a floorplan with ring_reach_um")
        corner = plan["core"][:2]
        moved = []
        for item in check.clusters:
            if item["domain"] != "ring_clk":
                continue
            names = ["%s%s_%s" % (check.prefix, item["name"], kind) for kind, _ in check.mix]
            names = [name for name in names if name in layout.components and layout.components[name][1] is not None]
            if not names:
                continue
            low_x = min(layout.components[name][1] for name in names)
            low_y = min(layout.components[name][2] for name in names)
            for name in names:
                x, y = layout.components[name][1:3]
                text.move_component(name, round((corner[0] + x - low_x) * layout.units),
                                    round((corner[1] + y - low_y) * layout.units))
            moved.append(item["name"])
        if not moved:
            raise SystemExit("no placed ring_clk cluster in %s" % arguments.def_path)
        print("ring: clusters %s moved to the core corner (%.3f, %.3f)" % (", ".join(moved), corner[0], corner[1]))

    elif arguments.case == "rail":
        pin = layout.pins(gate, "INPUT")[0]
        net = layout.net_of.get((gate, pin))
        if net is None:
            raise SystemExit("%s/%s has no net" % (gate, pin))
        text.edit_net("NETS", net, remove=[(gate, pin)])
        ground = "VSS" if "VSS" in layout.special_nets else sorted(layout.special_nets)[0]
        text.edit_net("SPECIALNETS", ground, add=[(gate, pin)])
        print("rail: %s/%s moved from net %s onto %s" % (gate, pin, net, ground))

    elif arguments.case == "chain":
        flop = flops[0]
        incoming = layout.net_of[(flop, "SI")]
        outgoing = layout.net_of[(flop, layout.pins(flop, "OUTPUT")[0])]
        successors = layout.loads[outgoing]
        tie = layout.net_of[(flop, "D")]
        text.edit_net("NETS", outgoing, remove=successors)
        text.edit_net("NETS", incoming, remove=[(flop, "SI")], add=successors)
        text.edit_net("NETS", tie, add=[(flop, "SI")])
        print("chain: %s taken out of its chain, %s now on net %s, its SI on tie %s" % (
            flop, " ".join("%s/%s" % item for item in successors), incoming, tie))

    elif arguments.case == "tie":
        low = next(prefix + kind for kind, master in check.mix if master.startswith("TIELO"))
        tie = layout.net_of[(low, layout.pins(low, "OUTPUT")[0])]
        _, victim, pin = nearest_inputs(layout, check, gate)[0]
        old_net = layout.net_of[(victim, pin)]
        text.edit_net("NETS", old_net, remove=[(victim, pin)])
        text.edit_net("NETS", tie, add=[(victim, pin)])
        print("tie: %s/%s moved from net %s onto tie net %s" % (victim, pin, old_net, tie))

    elif arguments.case == "eco":
        # The spare gate takes two nearby logic nets and drives the nearest logic input and the
        # D pin of a spare flop, which is how a metal ECO uses a cluster.
        flop = flops[0]
        inputs = layout.pins(gate, "INPUT")
        output = layout.pins(gate, "OUTPUT")[0]
        nearby = nearest_inputs(layout, check, gate)
        _, victim, victim_pin = nearby[0]
        sources = []
        for _, name, _ in nearby[1:]:
            for net in check.output_nets(name):
                if len(sources) < len(inputs) and net not in sources and layout.use.get(net) == "SIGNAL":
                    sources.append(net)
        if len(sources) < len(inputs):
            raise SystemExit("too few logic nets near %s" % gate)
        new_net = "eco_case_%s" % cluster["name"]
        old_net = layout.net_of[(victim, victim_pin)]
        for pin, net in zip(inputs, sources):
            text.edit_net("NETS", layout.net_of[(gate, pin)], remove=[(gate, pin)])
            text.edit_net("NETS", net, add=[(gate, pin)])
        text.edit_net("NETS", old_net, remove=[(victim, victim_pin)])
        text.edit_net("NETS", layout.net_of[(flop, "D")], remove=[(flop, "D")])
        if (gate, output) in layout.net_of:
            raise SystemExit("%s/%s is already on net %s" % (gate, output, layout.net_of[(gate, output)]))
        text.add_net(new_net, [(gate, output), (victim, victim_pin), (flop, "D")])

        wiring = {gate: dict(zip(inputs, sources)), flop: {}}
        wiring[gate][output] = new_net
        for pin in layout.pins(flop, "INPUT") + layout.pins(flop, "OUTPUT"):
            wiring[flop][pin] = new_net if pin == "D" else layout.net_of[(flop, pin)]
        lines = ["# Generated by tests/cases/check_spare_break.py (case eco) from %s" % arguments.def_path]
        for name, function in ((gate, "case_gate"), (flop, "case_flop")):
            lines.append("spare %s %s %s %s" % (name, cluster["name"], function, " ".join(
                "%s=%s" % item for item in sorted(wiring[name].items()))))
        lines.append("cut %s %s %s %s" % (victim, victim_pin, old_net, new_net))
        lines.extend("net %s" % net for net in [new_net] + sources)
        if arguments.good_record:
            with open(arguments.good_record, "w") as handle:
                handle.write("\n".join(lines) + "\n")

        # The bad record puts the gate's last input on the net of its first
        wrong = "%s=%s" % (inputs[-1], sources[-1])
        lines[1] = lines[1].replace(wrong, "%s=%s" % (inputs[-1], sources[0]))
        with open(arguments.record, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("eco: %s takes %s, drives %s/%s (cut from %s) and %s/D on net %s; the record puts %s/%s on %s" % (
            gate, ", ".join("%s/%s=%s" % (gate, pin, net) for pin, net in zip(inputs, sources)), victim, victim_pin,
            old_net, flop, new_net, gate, inputs[-1], sources[0]))

    with open(arguments.output, "w") as handle:
        handle.write(text.text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
