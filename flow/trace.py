#!/usr/bin/env python3
"""Triage tables of a layout: a bus segment's wire, global route's overflowed edges and the west band."""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict, namedtuple

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))

import bus_slack  # noqa: E402

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
REPEATER = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
LONG_NET_UM = 20.0

# Register groups around the root table that the bus plan does not list
EXTRA_SEGMENTS = [
    ("root table", "entry fields to the match bits", None,
     r"^u_root_table\.(g_entry\[\d+\]\.|entry_valid_q)",
     r"^u_root_table\.g_group\[\d+\]\.stage2_match_q"),
    ("root table", "match bits and lengths to the group winners", (2, 3),
     r"^u_root_table\.",
     r"^u_root_encoder\.g_group\[\d+\]\.stage3_"),
    ("root table", "table writes from the ring node and writer", None,
     r"^(u_ring_node|u_writer)\.",
     r"^u_root_table\."),
]

Pin = namedtuple("Pin", "inst master term io x y")


class TraceError(Exception):
    pass


def segment_specs():
    return list(bus_slack.SEGMENTS) + EXTRA_SEGMENTS


def segment_label(spec):
    return "%s, %s" % (spec[0], spec[1])


def find_spec(name):
    for spec in segment_specs():
        if name in (spec[1], segment_label(spec)):
            return spec
    raise TraceError("no segment named %r" % name)


def need_file(path):
    if not os.path.isfile(path):
        raise TraceError("no such file: %s" % path)
    return path


# Reports of flow/trace_nets.tcl

def read_nets_report(path):
    units = None
    segments = []
    nets = {}
    cells = {}
    done = False
    with open(need_file(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            tag = words[0] if words else ""
            try:
                if tag == "UNITS" and len(words) == 2:
                    units = int(words[1])
                elif tag == "SEGMENT" and len(words) >= 6:
                    segments.append({"starts": int(words[2]), "ends": int(words[3]), "count": int(words[4]),
                                     "name": " ".join(words[5:]), "nets": []})
                elif tag == "MEMBER" and len(words) == 3:
                    segments[int(words[1])]["nets"].append(words[2])
                elif tag == "NET" and len(words) == 3:
                    nets[words[1]] = {"type": words[2], "pins": []}
                elif tag == "PIN" and len(words) == 8:
                    nets[words[1]]["pins"].append(Pin(words[2], words[3], words[4], words[5],
                                                      float(words[6]), float(words[7])))
                elif tag == "CELL" and len(words) == 7:
                    cells[words[1]] = (words[2],) + tuple(float(value) for value in words[3:])
                elif tag == "DONE" and len(words) == 1:
                    done = True
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError):
                raise TraceError("%s:%d: cannot read the line: %s" % (path, line_number, line.rstrip()))
    if not done or units is None:
        raise TraceError("%s is cut short (no units or no DONE line)" % path)
    for segment in segments:
        if len(segment["nets"]) != segment["count"]:
            raise TraceError("%s lists %d nets of %s, not %d" % (path, len(segment["nets"]), segment["name"],
                                                                segment["count"]))
    return {"units": units, "segments": segments, "nets": nets, "cells": cells}


def driver_of(pins):
    # A port drives its net when it is an input
    drivers = [pin for pin in pins if (pin.io == "OUTPUT") != (pin.master == "PORT")]
    return drivers[0] if len(drivers) == 1 else None


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def spanning_tree(points):
    """Rectilinear minimum spanning tree length."""
    count = len(points)
    if count < 2:
        return 0.0
    inside = [False] * count
    best = [math.inf] * count
    best[0] = 0.0
    total = 0.0
    for _ in range(count):
        index = min((j for j in range(count) if not inside[j]), key=lambda j: best[j])
        inside[index] = True
        total += best[index]
        x, y = points[index]
        for j in range(count):
            if not inside[j]:
                best[j] = min(best[j], abs(points[j][0] - x) + abs(points[j][1] - y))
    return total


# Floorplan bands and zones

class Floorplan:
    def __init__(self, path):
        with open(need_file(path)) as handle:
            plan = json.load(handle)
        try:
            self.x0, self.y0, self.x1, self.y1 = plan["core"]
            west = plan["west_band"]
            bands = plan["bands_um"]
            self.root_end = self.x0 + west["root_table_um"]
            self.encoder_end = self.root_end + west["encoder_um"]
            self.field_x = self.x0 + bands["west"]
            self.field_end = self.field_x + bands["macros"]
            self.columns = plan["columns"]
            self.column_w = bands["macros"] / self.columns
            self.channels = {int(s): box for s, box in plan["channels"].items()}
            self.slice_column = {int(s): slot["column"] for s, slot in plan["macros"].items()}
            self.regions = plan["regions"]
            self.row_gap = plan["row_gap_um"]
        except (KeyError, TypeError, ValueError):
            raise TraceError("%s lacks the bands, channels or regions of a floorplan" % path)
        self.stack = (min(box[1] for box in self.channels.values()), max(box[3] for box in self.channels.values()))
        self.column_channel = {}
        for s, column in self.slice_column.items():
            self.column_channel[column] = (self.channels[s][0], self.channels[s][2])

    def zone(self, x, y):
        """Coarse zone and a finer place, such as ('channel', 'column 1, slice 4')."""
        if x < self.root_end:
            return "root table", "root table"
        if x < self.encoder_end:
            return "encoder strip", "encoder strip"
        if x < self.field_x:
            return "lane", "lane"
        if x >= self.field_end:
            return "east band", "east band"
        column = min(int((x - self.field_x) // self.column_w), self.columns - 1)
        left, right = self.column_channel[column]
        in_channel = left - self.row_gap <= x <= right + self.row_gap
        if y < self.stack[0]:
            return "south rows", "column %d, south rows" % column
        if y > self.stack[1]:
            return "north rows", "column %d, north rows" % column
        if not in_channel:
            return "beside macros", "column %d, beside macros" % column
        for s, box in sorted(self.channels.items()):
            if self.slice_column[s] == column and box[1] <= y <= box[3]:
                return "channel", "column %d, slice %d" % (column, s)
        return "channel", "column %d, between slices" % column

    def region_box(self, name):
        boxes = self.regions.get(name)
        if not boxes:
            raise TraceError("the floorplan has no region %s" % name)
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def cell_kind(inst, master):
    if re.match(r"^stage\d_key_q", inst):
        return "key station"
    if inst.startswith("spare_"):
        return "spare cells"
    if "." not in inst and REPEATER.match(master):
        return "top-level buffers"
    return "other cells"


def lane_cells(plan, placed, kind_of):
    """Cell area in the lane's rows by kind, the rows' width and their area."""
    right = plan.field_x - plan.row_gap
    rows_um2 = (right - plan.encoder_end) * (plan.y1 - plan.y0)
    area = Counter()
    count = Counter()
    for inst, (master, x0, y0, x1, y1) in placed.items():
        if plan.encoder_end <= (x0 + x1) / 2 < plan.field_x:
            kind = kind_of(inst, master)
            area[kind] += (x1 - x0) * (y1 - y0)
            count[kind] += 1
    return rows_um2, right - plan.encoder_end, area, count


def number(value, digits=0):
    return "{:,.{}f}".format(value, digits)


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


# Segment patterns for the Tcl session

def write_segments(arguments):
    specs = segment_specs()
    if arguments.only:
        specs = [find_spec(arguments.only)]
    with open(arguments.out, "w") as handle:
        for spec in specs:
            handle.write("%s\t%s\t%s\n" % (segment_label(spec), spec[3], spec[4]))


# One segment's wire, net by net

class SegmentLayout:
    def __init__(self, name, report_path, def_path, plan_path, spec):
        self.name = name
        report = read_nets_report(report_path)
        label = segment_label(spec)
        found = [segment for segment in report["segments"] if segment["name"] == label]
        if len(found) != 1:
            raise TraceError("%s has no segment %s" % (report_path, label))
        self.segment = found[0]
        self.plan = Floorplan(plan_path)
        start = re.compile(spec[3])
        end = re.compile(spec[4])
        names = self.segment["nets"]
        lengths = bus_slack.wire_lengths(need_file(def_path), set(names))
        self.nets = {}
        for net_name in names:
            if net_name not in lengths:
                raise TraceError("net %s is not routed in %s" % (net_name, def_path))
            if net_name not in report["nets"]:
                raise TraceError("net %s has no pins in %s" % (net_name, report_path))
            pins = report["nets"][net_name]["pins"]
            driver = driver_of(pins)
            if driver is None:
                raise TraceError("net %s has no single driver in %s" % (net_name, report_path))
            points = [(pin.x, pin.y) for pin in pins]
            layers = dict(lengths[net_name])
            self.nets[net_name] = {
                "pins": pins, "driver": driver, "sinks": [pin for pin in pins if pin is not driver],
                "hpwl": half_perimeter(points), "rmst": spanning_tree(points),
                "layers": layers, "routed": sum(layers.values()),
            }
        self.role = {}
        for net in self.nets.values():
            for pin in net["pins"]:
                self.role[pin.inst] = self.role_of(pin, start, end)
        self.placed = report["cells"]
        if not self.placed:
            raise TraceError("%s holds no placed cells" % report_path)
        self.trees()

    @staticmethod
    def role_of(pin, start, end):
        if pin.master == "PORT":
            return "port"
        if start.search(pin.inst):
            return "start"
        if end.search(pin.inst):
            return "end"
        if SEQUENTIAL.match(pin.master):
            return "register"
        if REPEATER.match(pin.master):
            return "repeater"
        return "logic"

    def trees(self):
        """Each end bit's distribution: the nets after the last non-repeater cell that feeds all its slices."""
        driven = defaultdict(list)
        for name, net in self.nets.items():
            driven[net["driver"].inst].append(name)
        fanout = {}
        for name, net in self.nets.items():
            following = []
            for pin in net["sinks"]:
                if self.role.get(pin.inst) in ("repeater", "logic"):
                    following += driven.get(pin.inst, [])
            fanout[name] = following

        reach = {}

        def reached(name):
            if name not in reach:
                ends = frozenset(pin.inst for pin in self.nets[name]["sinks"]
                                 if self.role[pin.inst] == "end" and pin.term == "D")
                for other in fanout[name]:
                    ends |= reached(other)
                reach[name] = ends
            return reach[name]

        for name in self.nets:
            reached(name)

        downstream = {}

        def below(name):
            if name not in downstream:
                found = set()
                for other in fanout[name]:
                    found.add(other)
                    found |= below(other)
                downstream[name] = found
            return downstream[name]

        bits = defaultdict(set)
        for inst, role in self.role.items():
            if role == "end":
                bits[re.sub(r"^g_slice\[\d+\]\.", "", inst)].add(inst)
        self.tree = {}
        self.tree_of = {}
        for bit, ends in sorted(bits.items()):
            ends = frozenset(ends)
            candidates = [name for name, net in self.nets.items() if reach[name] == ends
                          and self.role[net["driver"].inst] in ("start", "logic", "register", "port")]
            forks = [name for name in candidates if not any(other in below(name) for other in candidates)]
            if len(forks) != 1:
                self.tree[bit] = None
                continue
            fork = forks[0]
            members = {fork} | below(fork)
            driver = self.nets[fork]["driver"]
            sinks = [(pin.x, pin.y) for name in members for pin in self.nets[name]["sinks"]
                     if pin.inst in ends and pin.term == "D"]
            cells = {self.nets[name]["driver"].inst for name in members} - {driver.inst}
            self.tree[bit] = {
                "driver": driver,
                "ideal": spanning_tree([(driver.x, driver.y)] + sinks),
                "rmst": sum(self.nets[name]["rmst"] for name in members),
                "routed": sum(self.nets[name]["routed"] for name in members),
                "repeaters": sum(1 for cell in cells if self.role[cell] == "repeater"),
                "logic": sum(1 for cell in cells if self.role[cell] == "logic"),
            }
            for name in members:
                self.tree_of[name] = bit

    def cells(self, role):
        found = {}
        for net in self.nets.values():
            if self.role[net["driver"].inst] == role:
                found.setdefault(net["driver"].inst, net["driver"])
        return [found[inst] for inst in sorted(found)]

    def totals(self):
        nets = self.nets.values()
        layers = Counter()
        for net in nets:
            layers.update(net["layers"])
        trees = [tree for tree in self.tree.values() if tree]
        in_trees = [net for name, net in self.nets.items() if name in self.tree_of]
        outside = [net for name, net in self.nets.items() if name not in self.tree_of]
        return {
            "nets": len(self.nets),
            "long": sum(1 for net in nets if net["hpwl"] >= LONG_NET_UM),
            "pins": sum(len(net["pins"]) for net in nets),
            "repeaters": len(self.cells("repeater")),
            "logic": len(self.cells("logic")),
            "hpwl": sum(net["hpwl"] for net in nets),
            "rmst": sum(net["rmst"] for net in nets),
            "routed": sum(net["routed"] for net in nets),
            "layers": layers,
            "trees": len(trees),
            "untraced": sum(1 for tree in self.tree.values() if tree is None),
            "tree_nets": len(in_trees),
            "tree_ideal": sum(tree["ideal"] for tree in trees),
            "tree_rmst": sum(net["rmst"] for net in in_trees),
            "tree_routed": sum(net["routed"] for net in in_trees),
            "select_nets": len(outside),
            "select_rmst": sum(net["rmst"] for net in outside),
            "select_routed": sum(net["routed"] for net in outside),
        }

    def lane_rows(self):
        def kind_of(inst, master):
            role = self.role.get(inst)
            if role == "logic":
                return "select cells"
            if role == "repeater":
                return "repeaters"
            return cell_kind(inst, master)
        return lane_cells(self.plan, self.placed, kind_of)

    def role_area(self, role):
        """Area of the segment's cells of one role, by coarse zone."""
        zones = Counter()
        for inst, kind in self.role.items():
            if kind != role:
                continue
            if inst not in self.placed:
                raise TraceError("cell %s of the segment is not among the placed cells" % inst)
            _, x0, y0, x1, y1 = self.placed[inst]
            zones[self.plan.zone((x0 + x1) / 2, (y0 + y1) / 2)[0]] += (x1 - x0) * (y1 - y0)
        return zones

    def zone_of(self, pin):
        return self.plan.zone(pin.x, pin.y)

    def describe(self, name):
        net = self.nets[name]
        driver = net["driver"]
        sinks = Counter(self.zone_of(pin)[1] for pin in net["sinks"])
        return {
            "driver": "%s %s at (%.1f, %.1f), %s" % (self.role[driver.inst], driver.master.split("_")[0], driver.x,
                                                    driver.y, self.zone_of(driver)[1]),
            "sinks": "; ".join("%d in %s" % (count, place) for place, count in sorted(sinks.items())),
        }


def layer_text(layers):
    return ", ".join("%s %s" % (layer, number(layers.get(layer, 0.0))) for layer in ROUTING_LAYERS
                     if layers.get(layer, 0.0) >= 0.5) or "none"


def row_index(arguments):
    spec = find_spec(arguments.segment)
    layouts = [SegmentLayout(arguments.names[0], *arguments.layout, spec=spec),
               SegmentLayout(arguments.names[1], *arguments.reference, spec=spec)]
    os.makedirs(arguments.out, exist_ok=True)
    text = []
    totals = [layout.totals() for layout in layouts]

    # Against the bus check's own list of nets, where the build folder keeps it
    for layout, listing in zip(layouts, (arguments.bus_nets or [None, None])):
        if listing and os.path.isfile(listing):
            with open(listing) as handle:
                listed = {row["net"] for row in csv.DictReader(handle) if row["segment"] == spec[1]}
            same = listed == set(layout.nets)
            print("%s: %d nets, the bus check lists %d, %s" % (layout.name, len(layout.nets), len(listed),
                                                             "the same" if same else "NOT THE SAME"))
            if not same:
                raise TraceError("the nets of %s differ from the bus check's list %s" % (layout.name, listing))

    rows = []
    header = ["Figure"] + [layout.name for layout in layouts]
    figures = [
        ("Nets", lambda t: number(t["nets"])),
        ("Nets with a bound of %g um or more" % LONG_NET_UM, lambda t: number(t["long"])),
        ("Pins", lambda t: number(t["pins"])),
        ("Repeaters (buffers and inverters)", lambda t: number(t["repeaters"])),
        ("Other logic cells", lambda t: number(t["logic"])),
        ("Half-perimeter bound, sum (um)", lambda t: number(t["hpwl"])),
        ("Spanning tree of the pins, sum (um)", lambda t: number(t["rmst"])),
        ("Routed wire (um)", lambda t: number(t["routed"])),
        ("Routed by layer (um)", lambda t: layer_text(t["layers"])),
        ("Routed over half-perimeter", lambda t: "%.2f" % (t["routed"] / t["hpwl"])),
        ("Routed over spanning tree", lambda t: "%.2f" % (t["routed"] / t["rmst"])),
    ]
    for label, value in figures:
        rows.append([label] + [value(total) for total in totals])
    text.append(list_table("Segment totals", header, rows))

    # Where the wire goes: the distribution after each bit's last select cell, and the select logic
    rows = []
    figures = [
        ("End bits traced", lambda t: "%d of %d" % (t["trees"], t["trees"] + t["untraced"])),
        ("Distribution nets", lambda t: number(t["tree_nets"])),
        ("Distribution, ideal tree from the last select cell to its slices (um)", lambda t: number(t["tree_ideal"])),
        ("Distribution, spanning trees of its nets (um)", lambda t: number(t["tree_rmst"])),
        ("Distribution, routed (um)", lambda t: number(t["tree_routed"])),
        ("Select logic nets", lambda t: number(t["select_nets"])),
        ("Select logic, spanning trees (um)", lambda t: number(t["select_rmst"])),
        ("Select logic, routed (um)", lambda t: number(t["select_routed"])),
    ]
    for label, value in figures:
        rows.append([label] + [value(total) for total in totals])
    text.append(list_table("Distribution and select logic", header, rows))

    # Select logic by the farthest zone that a net reaches
    classes = ("encoder strip and lane only", "reaches the field's channels", "reaches the rows south or north")
    rows = []
    spread = []
    for layout in layouts:
        found = {label: [0, 0.0, 0.0] for label in classes}
        for name, net in layout.nets.items():
            if name in layout.tree_of:
                continue
            zones = {layout.zone_of(pin)[0] for pin in net["pins"]}
            if zones & {"south rows", "north rows"}:
                label = classes[2]
            elif zones - {"root table", "encoder strip", "lane"}:
                label = classes[1]
            else:
                label = classes[0]
            found[label][0] += 1
            found[label][1] += net["rmst"]
            found[label][2] += net["routed"]
        spread.append(found)
    for label in classes:
        rows.append([label] + ["%d nets, %s um (tree %s um)" % (found[label][0], number(found[label][2]),
                                                               number(found[label][1])) for found in spread])
    text.append(list_table("Select logic nets by the farthest zone they reach", header, rows))

    # Per end bit
    bits = sorted(set(layouts[0].tree) | set(layouts[1].tree))
    rows = []
    for bit in bits:
        row = [re.sub(r"^u_slice\.|\$_\w+$", "", bit)]
        for layout in layouts:
            tree = layout.tree.get(bit)
            if tree is None:
                row += ["-"] * 4
                continue
            row += ["%s (%.0f, %.0f)" % (layout.zone_of(tree["driver"])[1], tree["driver"].x, tree["driver"].y),
                    "%d, %d" % (tree["repeaters"], tree["logic"]),
                    number(tree["ideal"]), "%s (%.2f)" % (number(tree["routed"]), tree["routed"] / tree["ideal"])]
        rows.append(row)
    header_bits = ["End bit"]
    for layout in layouts:
        header_bits += ["%s: last select cell" % layout.name, "repeaters, other cells", "ideal tree (um)",
                        "routed (um, over ideal)"]
    text.append(list_table("Distribution of each end bit", header_bits, rows))

    # Where the cells of the segment stand
    zones = sorted({layout.zone_of(pin)[0] for layout in layouts for role in ("repeater", "logic", "start")
                    for pin in layout.cells(role)} | {layout.zone_of(pin)[0] for layout in layouts
                                                     for net in layout.nets.values() for pin in net["sinks"]
                                                     if layout.role[pin.inst] == "end"})
    rows = []
    for zone in zones:
        row = [zone]
        for layout in layouts:
            counts = Counter()
            for role in ("start", "logic", "repeater"):
                counts[role] = sum(1 for pin in layout.cells(role) if layout.zone_of(pin)[0] == zone)
            counts["end"] = len({pin.inst for net in layout.nets.values() for pin in net["sinks"]
                                 if layout.role[pin.inst] == "end" and layout.zone_of(pin)[0] == zone})
            row += [str(counts["start"]), str(counts["logic"]), str(counts["repeater"]), str(counts["end"])]
        rows.append(row)
    header_zones = ["Zone"]
    for layout in layouts:
        header_zones += ["%s: start registers" % layout.name, "select cells", "repeaters", "end registers"]
    text.append(list_table("Cells of the segment by zone", header_zones, rows))

    # The lane's rows and where the select logic stands
    rows = []
    lanes = [layout.lane_rows() for layout in layouts]
    rows.append(["Lane rows: width (um), area (um²)"] + ["%.2f, %s" % (width, number(area))
                                                        for area, width, _, _ in lanes])
    for kind in ("select cells", "repeaters", "key station", "top-level buffers", "spare cells", "other cells"):
        rows.append(["Lane, %s%s (um²)" % (kind, " of the row index" if kind in ("select cells", "repeaters") else "")]
                    + [number(kinds.get(kind, 0.0), 1) for _, _, kinds, _ in lanes])
    rows.append(["Lane rows filled"] + ["%.0f%%" % (100 * sum(kinds.values()) / area) for area, _, kinds, _ in lanes])
    for role, label in (("logic", "select cells"), ("repeater", "repeaters")):
        areas = [layout.role_area(role) for layout in layouts]
        rows.append(["Row index %s, area (um²)" % label] + [number(sum(area.values()), 1) for area in areas])
        for zone in sorted(set(areas[0]) | set(areas[1])):
            rows.append(["  of which in %s" % zone] + [number(area.get(zone, 0.0), 1) for area in areas])
    text.append(list_table("The lane and the row index's cells", header, rows))

    # Where the select cells stood after each placement step
    if arguments.stages_layout or arguments.stages_reference:
        steps = []
        for layout, given in zip(layouts, (arguments.stages_layout or [], arguments.stages_reference or [])):
            for item in given:
                step, _, path = item.partition("=")
                if not path:
                    raise TraceError("a step is given as NAME=REPORT, not %s" % item)
                placed = read_nets_report(path)["cells"]
                zones = Counter()
                for inst, role in layout.role.items():
                    if role != "logic":
                        continue
                    if inst not in placed:
                        zones["not yet there"] += 1
                        continue
                    _, x0, y0, x1, y1 = placed[inst]
                    zones[layout.plan.zone((x0 + x1) / 2, (y0 + y1) / 2)[0]] += 1
                steps.append((layout.name, step, zones))
        names = sorted({zone for _, _, zones in steps for zone in zones})
        rows = [[name, step] + [str(zones.get(zone, 0)) for zone in names] for name, step, zones in steps]
        text.append(list_table("Select cells of the final layout by zone after each step",
                               ["Layout", "Step"] + names, rows))

    # Longest nets and largest detours
    for layout in layouts:
        for title, key, pick in (
                ("longest nets", lambda item: -item[1]["routed"], lambda item: True),
                ("largest detours over the spanning tree, trees of 10 um or more",
                 lambda item: -item[1]["routed"] / item[1]["rmst"], lambda item: item[1]["rmst"] >= 10.0)):
            chosen = sorted((item for item in layout.nets.items() if pick(item)), key=key)[:arguments.top]
            rows = []
            for name, net in chosen:
                described = layout.describe(name)
                rows.append([name, str(len(net["pins"])), described["driver"], described["sinks"],
                             number(net["hpwl"], 1), number(net["rmst"], 1), number(net["routed"], 1),
                             "%.2f" % (net["routed"] / net["rmst"]) if net["rmst"] else "-",
                             layer_text(net["layers"])])
            text.append(list_table("%s: %s" % (layout.name, title),
                                   ["Net", "Pins", "Driver", "Sinks", "Half-perimeter (um)", "Spanning tree (um)",
                                    "Routed (um)", "Routed over tree", "Layers (um)"], rows))

    path = os.path.join(arguments.out, "row_index.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(arguments.out, "row_index_nets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layout", "net", "pins", "driver_role", "driver_master", "driver_x", "driver_y",
                         "driver_zone", "end_bit", "hpwl_um", "rmst_um", "routed_um"]
                        + ["%s_um" % layer for layer in ROUTING_LAYERS])
        for layout in layouts:
            for name, net in sorted(layout.nets.items()):
                driver = net["driver"]
                writer.writerow([layout.name, name, len(net["pins"]), layout.role[driver.inst], driver.master,
                                 "%.2f" % driver.x, "%.2f" % driver.y, layout.zone_of(driver)[1],
                                 layout.tree_of.get(name, "select"), "%.2f" % net["hpwl"], "%.2f" % net["rmst"],
                                 "%.2f" % net["routed"]]
                                + ["%.2f" % net["layers"].get(layer, 0.0) for layer in ROUTING_LAYERS])

    # Summary lines
    for layout, total in zip(layouts, totals):
        print("%s: %d nets, routed %s um, bound %s um, spanning trees %s um, distribution %s um routed "
              "against an ideal %s um, select logic %s um"
              % (layout.name, total["nets"], number(total["routed"]), number(total["hpwl"]), number(total["rmst"]),
                 number(total["tree_routed"]), number(total["tree_ideal"]), number(total["select_routed"])))
    first, second = totals
    print("difference %s um: ideal trees %s, repeater spans %s, routing over the spans %s, select logic %s"
          % (number(first["routed"] - second["routed"]),
             format(first["tree_ideal"] - second["tree_ideal"], "+,.0f"),
             format((first["tree_rmst"] - first["tree_ideal"]) - (second["tree_rmst"] - second["tree_ideal"]), "+,.0f"),
             format((first["tree_routed"] - first["tree_rmst"]) - (second["tree_routed"] - second["tree_rmst"]), "+,.0f"),
             format(first["select_routed"] - second["select_routed"], "+,.0f")))
    print("tables in %s" % path)


# Global route's overflowed GCell edges

def read_congestion(path):
    """Entries of a congestion report: direction, nets, capacity, usage and the GCell box in um."""
    patterns = [
        re.compile(r"^violation type: (Horizontal|Vertical) congestion$"),
        re.compile(r"^\s*srcs:((\s+net:\S+)*)\s*$"),
        re.compile(r"^\s*comment:((\s+\w+:-?\d+)+)\s*$"),
        re.compile(r"^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)"
                   r"\s+on Layer\s+(\S+)$"),
    ]
    entries = []
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    if len(lines) % 4:
        raise TraceError("%s has %d lines, not whole entries of four" % (path, len(lines)))
    for first in range(0, len(lines), 4):
        found = []
        for offset, pattern in enumerate(patterns):
            match = pattern.match(lines[first + offset])
            if match is None:
                raise TraceError("%s:%d: cannot read the line: %s" % (path, first + offset + 1, lines[first + offset]))
            found.append(match)
        # Capacity and usage are summed over the GCell's layers, and the third field counts
        # the tracks over capacity layer by layer, which the sums can hide
        fields = dict(item.split(":") for item in found[2].group(1).split())
        others = [value for key, value in fields.items() if key not in ("capacity", "usage")]
        if "capacity" not in fields or "usage" not in fields or len(others) != 1:
            raise TraceError("%s:%d: no capacity, usage and overflow" % (path, first + 3))
        nets = [item[4:] for item in found[1].group(1).split()]
        entries.append({"direction": found[0].group(1), "nets": nets, "capacity": int(fields["capacity"]),
                        "usage": int(fields["usage"]), "over": int(others[0]),
                        "box": tuple(float(found[3].group(i)) for i in range(1, 5)), "layer": found[3].group(5)})
    return entries


def read_guides(path, wanted=None):
    """Route guides by net, as boxes with their layer, in database units."""
    guides = {}
    with open(need_file(path)) as handle:
        name = None
        boxes = None
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if boxes is None:
                if len(words) == 1 and name is None:
                    name = words[0]
                elif words == ["("] and name is not None:
                    boxes = []
                else:
                    raise TraceError("%s:%d: cannot read the line: %s" % (path, line_number, line.rstrip()))
            elif words == [")"]:
                if wanted is None or name in wanted:
                    guides[name] = boxes
                name = None
                boxes = None
            elif len(words) == 5 and wanted is not None and name not in wanted:
                continue
            elif len(words) == 5:
                try:
                    boxes.append(tuple(int(value) for value in words[:4]) + (words[4],))
                except ValueError:
                    raise TraceError("%s:%d: cannot read the line: %s" % (path, line_number, line.rstrip()))
            else:
                raise TraceError("%s:%d: cannot read the line: %s" % (path, line_number, line.rstrip()))
    if name is not None or boxes is not None:
        raise TraceError("%s ends inside the guides of %s" % (path, name))
    return guides


def crossings(boxes, entry, side, units):
    """Layers on which a net's guides cross one side of the entry's GCell."""
    x0, y0, x1, y1 = (round(value * units) for value in entry["box"])
    layers = set()
    for bx0, by0, bx1, by1, layer in boxes:
        if entry["direction"] == "Horizontal":
            edge = x1 if side == "east" else x0
            middle = (y0 + y1) / 2
            if bx0 < edge < bx1 and by0 < middle < by1:
                layers.add(layer)
        else:
            edge = y1 if side == "north" else y0
            middle = (x0 + x1) / 2
            if by0 < edge < by1 and bx0 < middle < bx1:
                layers.add(layer)
    return layers


def area_nets(guides, box, units):
    x0, y0, x1, y1 = (round(value * units) for value in box)
    found = defaultdict(set)
    for name, boxes in guides.items():
        for bx0, by0, bx1, by1, layer in boxes:
            if bx0 < x1 and bx1 > x0 and by0 < y1 and by1 > y0:
                found[name].add(layer)
    return found


def congestion_nets(arguments):
    entries = read_congestion(arguments.report)
    names = {name for entry in entries for name in entry["nets"]}
    if arguments.area_region:
        plan = Floorplan(arguments.floorplan)
        guides = read_guides(arguments.guides)
        names |= set(area_nets(guides, plan.region_box(arguments.area_region), arguments.units))
    with open(arguments.out, "w") as handle:
        for name in sorted(names):
            handle.write(name + "\n")
    print("%d nets over %d congested GCells%s" % (len(names), len(entries),
                                                  " and the region %s" % arguments.area_region
                                                  if arguments.area_region else ""))


class NetGroups:
    """Each net's group: a bus segment or a register group of the trace, the clock, a scan link, or other logic."""

    def __init__(self, report):
        self.report = report
        self.member = {}
        for segment in report["segments"]:
            for name in segment["nets"]:
                self.member.setdefault(name, segment["name"])

    def of(self, name):
        net = self.report["nets"].get(name)
        if net is None:
            raise TraceError("net %s has no pins in the nets report" % name)
        if net["type"] == "CLOCK":
            return "clock tree"
        sinks = [pin for pin in net["pins"] if pin.io == "INPUT" and pin.master != "PORT"]
        if sinks and all(pin.term == "SI" for pin in sinks):
            return "scan chain"
        if any(pin.term == "SE" for pin in sinks) and all(pin.term in ("SE", "A") for pin in sinks):
            return "scan enable"
        if name in self.member:
            return self.member[name]
        driver = driver_of(net["pins"])
        places = [driver.inst] if driver else []
        places += [pin.inst for pin in sinks]
        for place in places:
            if "." in place:
                return "other, %s" % re.sub(r"\[\d+\]", "[*]", place.rsplit(".", 1)[0])
        return "other, top-level logic"


def congestion(arguments):
    entries = read_congestion(arguments.report)
    report = read_nets_report(arguments.nets)
    units = report["units"]
    plan = Floorplan(arguments.floorplan)
    groups = NetGroups(report)
    wanted = {name for entry in entries for name in entry["nets"]}
    region = plan.region_box(arguments.area_region) if arguments.area_region else None
    guides = read_guides(arguments.guides, None if region else wanted)
    for name in wanted:
        if name not in guides:
            raise TraceError("net %s of the congestion report has no guides in %s" % (name, arguments.guides))
    os.makedirs(arguments.out, exist_ok=True)
    text = []

    # Which side of the reported GCell the usage counts
    sides = ("east", "west") if entries and entries[0]["direction"] == "Horizontal" else ("north", "south")
    matched = Counter()
    for entry in entries:
        for side in sides:
            counted = sum(1 for name in entry["nets"] if crossings(guides[name], entry, side, units))
            if counted == entry["usage"]:
                matched[side] += 1
    side = max(sides, key=lambda item: matched[item])

    by_layer = Counter()
    by_group = Counter()
    group_nets = defaultdict(set)
    group_layers = defaultdict(Counter)
    group_east = Counter()
    group_buffered = Counter()
    group_zones = defaultdict(Counter)
    edge_buffers = set()
    rows_csv = []
    for entry in entries:
        entry["layers"] = Counter()
        entry["groups"] = Counter()
        for name in entry["nets"]:
            layers = crossings(guides[name], entry, side, units)
            group = groups.of(name)
            for layer in layers:
                entry["layers"][layer] += 1
                by_layer[layer] += 1
                group_layers[group][layer] += 1
            entry["groups"][group] += 1
            by_group[group] += 1
            group_nets[group].add(name)
            driver = driver_of(report["nets"][name]["pins"])
            edge = entry["box"][2] if side in ("east", "north") else entry["box"][0]
            if driver is not None and entry["direction"] == "Horizontal" and driver.x > edge:
                group_east[group] += 1
                group_zones[group][plan.zone(driver.x, driver.y)[0]] += 1
                if REPEATER.match(driver.master) and "." not in driver.inst:
                    group_buffered[group] += 1
                    edge_buffers.add(driver.inst)
        x0, y0, x1, y1 = entry["box"]
        entry["zone"] = plan.zone((x0 + x1) / 2, (y0 + y1) / 2)[1]
        rows_csv.append([entry["direction"], "%.3f" % x0, "%.3f" % y0, "%.3f" % x1, "%.3f" % y1, entry["zone"],
                         entry["capacity"], entry["usage"], entry["over"]]
                        + [entry["layers"].get(layer, 0) for layer in ROUTING_LAYERS]
                        + ["; ".join("%s %d" % item for item in sorted(entry["groups"].items()))])

    over = sum(entry["over"] for entry in entries)
    middle = (plan.y0 + plan.y1) / 2
    print("%d GCells, %d tracks over capacity; usage matches the guides across the %s side of %d of them"
          % (len(entries), over, side, matched[side]))

    # Where the overflowed edges lie
    places = defaultdict(list)
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        half = "south half" if (y0 + y1) / 2 < middle else "north half"
        places[(x0, x1, half)].append(entry)
    rows = []
    for (x0, x1, half), found in sorted(places.items()):
        ys = [value for entry in found for value in entry["box"][1::2]]
        rows.append(["%.2f to %.2f" % (x0, x1), found[0]["zone"], "%+.2f" % (x1 - plan.root_end), half,
                     "%.2f to %.2f" % (min(ys), max(ys)), str(len(found)), str(sum(entry["over"] for entry in found))])
    text.append(list_table("Overflowed GCells by place (%d GCells, %d tracks over)" % (len(entries), over),
                           ["GCell x (um)", "Zone", "East side against the root table's edge (um)", "Half", "y (um)",
                            "GCells", "Tracks over"], rows))

    # Layers and groups of the nets that cross them
    crossing_total = sum(by_layer.values())
    rows = [[layer, str(by_layer[layer]), "%.0f%%" % (100 * by_layer[layer] / crossing_total)]
            for layer in ROUTING_LAYERS if by_layer.get(layer)]
    text.append(list_table("Crossings of the overflowed edges by layer (the %s side of each GCell)" % side,
                           ["Layer", "Net crossings", "Share"], rows))
    rows = []
    for group, count in sorted(by_group.items(), key=lambda item: -item[1]):
        rows.append([group, str(len(group_nets[group])), str(count), "%.0f%%" % (100 * count / sum(by_group.values())),
                     "%d (%d)" % (group_east[group], group_buffered[group]),
                     ", ".join("%s %d" % item for item in group_zones[group].most_common(3)) or "-",
                     ", ".join("%s %d" % (layer, group_layers[group][layer]) for layer in ROUTING_LAYERS
                               if group_layers[group].get(layer))])
    text.append(list_table("Nets over the overflowed edges by group",
                           ["Group", "Nets", "Crossings", "Share",
                            "Driven from east of the edge (by a top-level buffer)", "Where those drivers stand",
                            "Crossings by layer"], rows))
    print("crossings driven from east of the edge: %d of %d, %d of them by top-level buffers"
          % (sum(group_east.values()), sum(by_group.values()), sum(group_buffered.values())))

    # Where those buffers stood after each placement step
    if arguments.stages:
        zones_by_step = []
        for item in arguments.stages:
            step, _, path = item.partition("=")
            if not path:
                raise TraceError("a step is given as NAME=REPORT, not %s" % item)
            placed = read_nets_report(path)["cells"]
            if not placed:
                raise TraceError("%s holds no placed cells" % path)
            zones = Counter()
            for inst in edge_buffers:
                if inst in placed:
                    _, x0, y0, x1, y1 = placed[inst]
                    zones[plan.zone((x0 + x1) / 2, (y0 + y1) / 2)[0]] += 1
                else:
                    zones["not yet there"] += 1
            zones_by_step.append((step, zones))
        names = sorted({zone for _, zones in zones_by_step for zone in zones})
        rows = [[step] + [str(zones.get(zone, 0)) for zone in names] for step, zones in zones_by_step]
        text.append(list_table("The %d top-level buffers that drive across the overflowed edges from the east, "
                               "by zone after each step" % len(edge_buffers), ["Step"] + names, rows))

    # The cost of moving those buffers into the root table's region
    if report["cells"] and edge_buffers:
        missing = [inst for inst in edge_buffers if inst not in report["cells"]]
        if missing:
            raise TraceError("buffer %s is not among the placed cells" % missing[0])
        area = sum((x1 - x0) * (y1 - y0) for _, x0, y0, x1, y1 in (report["cells"][inst] for inst in edge_buffers))
        region_um2 = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in plan.regions["root_table"])
        print("the %d buffers take %.1f um2, %.1f points of the root table region's %s um2"
              % (len(edge_buffers), area, 100 * area / region_um2, number(region_um2)))
        text.append(list_table("The buffers that drive across the overflowed edges from the east",
                               ["Buffers", "Area (um²)", "Root table region (um²)", "Share of that region"],
                               [[str(len(edge_buffers)), number(area, 1), number(region_um2),
                                 "%.1f%%" % (100 * area / region_um2)]]))

    # What stands in the lane
    if report["cells"]:
        rows_um2, width, area, count = lane_cells(plan, report["cells"], cell_kind)
        rows = [[kind, str(count[kind]), number(area[kind], 1), "%.1f%%" % (100 * area[kind] / rows_um2)]
                for kind in sorted(area, key=lambda item: -area[item])]
        rows.append(["all", str(sum(count.values())), number(sum(area.values()), 1),
                     "%.1f%%" % (100 * sum(area.values()) / rows_um2)])
        text.append(list_table("Cells in the lane's rows, %.2f um wide and %s um²" % (width, number(rows_um2)),
                               ["Kind", "Cells", "Area (um²)", "Share of the rows"], rows))
        print("lane rows %.1f%% filled, %d top-level buffers" % (100 * sum(area.values()) / rows_um2,
                                                              count["top-level buffers"]))

    # The nets over a station region, such as the lane's key station
    if region:
        found = area_nets(guides, region, units)
        counts = Counter()
        layers = defaultdict(Counter)
        for name, on in found.items():
            group = groups.of(name)
            counts[group] += 1
            layers[group].update(on)
        rows = [[group, str(count), ", ".join("%s %d" % (layer, layers[group][layer]) for layer in ROUTING_LAYERS
                                              if layers[group].get(layer))]
                for group, count in sorted(counts.items(), key=lambda item: -item[1])]
        text.append(list_table("Nets with guides over the region %s, (%.2f, %.2f) to (%.2f, %.2f)"
                               % ((arguments.area_region,) + region), ["Group", "Nets", "Nets by layer"], rows))
        print("%d nets have guides over the region %s" % (len(found), arguments.area_region))

    # The first route of the same run, before repair
    if arguments.first_report:
        first = read_congestion(arguments.first_report)
        xs = sorted({entry["box"][0] for entry in first})
        print("first route: %d GCells, %d tracks over, GCell x from %.2f to %.2f"
              % (len(first), sum(entry["over"] for entry in first), xs[0], xs[-1]))

    # The same report in the build's own global route, where given
    for given in arguments.compare or []:
        other = read_congestion(given)
        same = [(entry["box"], entry["over"], entry["usage"], sorted(entry["nets"])) for entry in other] == \
            [(entry["box"], entry["over"], entry["usage"], sorted(entry["nets"])) for entry in entries]
        print("%s: %d GCells, %d tracks over, %s" % (given, len(other), sum(entry["over"] for entry in other),
                                                     "the same entries" if same else "different entries"))

    path = os.path.join(arguments.out, "congestion.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    with open(os.path.join(arguments.out, "congestion_edges.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["direction", "x0", "y0", "x1", "y1", "zone", "capacity", "usage", "over"]
                        + ["%s_crossings" % layer for layer in ROUTING_LAYERS] + ["groups"])
        writer.writerows(rows_csv)
    print("tables in %s" % path)


# Crossings of vertical GCell edges over the full height, as congestion() counts them on the
# overflowed edges alone, for a route with no overflow left

def straddling(guides, lines, units):
    """For each line x in um, the nets whose guides cross it, with the rows (bottom, top) of each crossing box."""
    found = {line: defaultdict(set) for line in lines}
    for name, boxes in guides.items():
        for bx0, by0, bx1, by1, _ in boxes:
            for line in lines:
                if bx0 < round(line * units) < bx1:
                    found[line][name].add((by0, by1))
    return found


def crossing_nets(arguments):
    guides = read_guides(arguments.guides)
    found = straddling(guides, arguments.x, arguments.units)
    names = {name for nets in found.values() for name in nets}
    if arguments.edges_report:
        for entry in read_congestion(arguments.edges_report):
            names |= {name for name, boxes in guides.items() if crossings(boxes, entry, "east", arguments.units)}
    if arguments.area_region:
        plan = Floorplan(arguments.floorplan)
        names |= set(area_nets(guides, plan.region_box(arguments.area_region), arguments.units))
    names = sorted(names)
    with open(arguments.out, "w") as handle:
        for name in names:
            handle.write(name + "\n")
    print("%d nets cross x = %s um" % (len(names), " and ".join("%.2f" % line for line in arguments.x)))


def edge_crossings(arguments):
    report = read_nets_report(arguments.nets)
    units = report["units"]
    plan = Floorplan(arguments.floorplan)
    groups = NetGroups(report)
    guides = read_guides(arguments.guides)
    found = straddling(guides, arguments.x, units)
    heights = [by1 - by0 for nets in found.values() for spans in nets.values() for by0, by1 in spans]
    if not heights:
        raise TraceError("no guide of %s crosses x = %s" % (arguments.guides, arguments.x))
    pitch = min(heights)

    rows = []
    total = 0
    buffered_total = 0
    by_group = Counter()
    buffered_group = Counter()
    zones = Counter()
    for line in arguments.x:
        crossings_here = 0
        buffered_here = 0
        for name, spans in found[line].items():
            if name not in report["nets"]:
                raise TraceError("net %s crosses x = %.2f but has no pins in %s" % (name, line, arguments.nets))
            edges = set()
            for by0, by1 in spans:
                edges.update(range(by0, by1, pitch))
            group = groups.of(name)
            driver = driver_of(report["nets"][name]["pins"])
            east = driver is not None and driver.x > line
            buffer = east and REPEATER.match(driver.master) and "." not in driver.inst
            crossings_here += len(edges)
            by_group[group] += len(edges)
            if buffer:
                buffered_here += len(edges)
                buffered_group[group] += len(edges)
                zones[plan.zone(driver.x, driver.y)[0]] += len(edges)
        rows.append(["%.2f" % line, str(len(found[line])), str(crossings_here), str(buffered_here)])
        total += crossings_here
        buffered_total += buffered_here
    rows.append(["both", str(len({n for line in arguments.x for n in found[line]})), str(total), str(buffered_total)])
    text = [list_table("Net crossings of the GCell edges at each x over the full height",
                       ["x (um)", "Nets", "Crossings", "By a top-level buffer east of the edge"], rows)]
    rows = [[group, str(count), str(buffered_group[group])] for group, count in sorted(by_group.items(), key=lambda item: -item[1])]
    text.append(list_table("Crossings by group", ["Group", "Crossings", "By a top-level buffer east of the edge"], rows))
    rows = [[zone, str(count)] for zone, count in zones.most_common()]
    text.append(list_table("Where those buffers stand", ["Zone", "Crossings"], rows))
    print("x = %s um: %d crossings over the full height, %d of them by top-level buffers east of the edge"
          % (" and ".join("%.2f" % line for line in arguments.x), total, buffered_total))

    # The GCells that another route's congestion report lists, such as release 1.6's, whose
    # east sides are the overflowed edges of run r31
    if arguments.edges_report:
        entries = read_congestion(arguments.edges_report)
        counted = 0
        buffered = 0
        for entry in entries:
            if entry["direction"] != "Horizontal":
                raise TraceError("%s lists a vertical edge; the count reads east sides" % arguments.edges_report)
            for name, boxes in guides.items():
                if not crossings(boxes, entry, "east", units):
                    continue
                counted += 1
                if name not in report["nets"]:
                    raise TraceError("net %s crosses a listed edge but has no pins in %s" % (name, arguments.nets))
                driver = driver_of(report["nets"][name]["pins"])
                if (driver is not None and driver.x > entry["box"][2] and REPEATER.match(driver.master)
                        and "." not in driver.inst):
                    buffered += 1
        text.append(list_table("Crossings of the east sides of the GCells that %s lists" % arguments.edges_report,
                               ["GCells", "Crossings", "By a top-level buffer east of the edge"],
                               [[str(len(entries)), str(counted), str(buffered)]]))
        print("the %d GCells of %s: %d crossings of their east sides, %d of them by top-level buffers east of the edge"
              % (len(entries), arguments.edges_report, counted, buffered))

    # The nets over a station region, such as the lane's key station
    if arguments.area_region:
        region = plan.region_box(arguments.area_region)
        over = area_nets(guides, region, units)
        counts = Counter(groups.of(name) for name in over)
        rows = [[group, str(count)] for group, count in counts.most_common()]
        text.append(list_table("Nets with guides over the region %s, (%.2f, %.2f) to (%.2f, %.2f)"
                               % ((arguments.area_region,) + region), ["Group", "Nets"], rows))
        print("%d nets have guides over the region %s" % (len(over), arguments.area_region))
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "crossings.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    print("tables in %s" % path)


# The west band when the lane widens into it

SITE_STEP_UM = 8 * 0.054


def west_band(arguments):
    with open(need_file(arguments.outline)) as handle:
        outline = json.load(handle)
    with open(need_file(arguments.floorplan)) as handle:
        built = json.load(handle)
    try:
        west = built["west_band"]
        core_h = built["core"][3] - built["core"][1]
        stations_w = west["root_table_um"] + west["encoder_um"]
        west_w = built["bands_um"]["west"]
    except (KeyError, IndexError, TypeError):
        raise TraceError("%s lacks the west band's figures" % arguments.floorplan)
    os.makedirs(arguments.out, exist_ok=True)
    rows = []
    results = []
    if arguments.steps[0] != 0:
        raise TraceError("the steps start at 0, the build's own lane")
    for step in arguments.steps:
        moved = round(step * SITE_STEP_UM, 3)
        folder = os.path.abspath(os.path.join(arguments.out, "lane_%.3f" % (west["lane_um"] + moved)))
        os.makedirs(folder, exist_ok=True)
        settings = dict(outline.get("settings", {}))
        if step:
            # The generator rounds the stations' width up to 8 sites, so a density a hair above
            # the exact one lands on the intended width
            settings["lane_um"] = round(west["lane_um"] + moved, 3)
            settings["west_density"] = west["station_um2"] / ((stations_w - moved - 0.001) * core_h)
        changed = dict(outline, settings=settings)
        path = os.path.join(folder, "outline.json")
        with open(path, "w") as handle:
            json.dump(changed, handle, indent=2)
        command = [sys.executable, os.path.join(ROOT, "floorplan", "floorplan.py"),
                   "--netlist", os.path.abspath(need_file(arguments.netlist)),
                   "--package", os.path.abspath(need_file(arguments.package)), "--outline", path, "--out", folder]
        run = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(folder, "floorplan.log"), "w") as handle:
            handle.write(run.stdout)
        width = stations_w - moved
        result = {"lane": west["lane_um"] + moved, "moved": moved, "density": west["station_um2"] / (width * core_h),
                  "note": ""}
        if run.returncode:
            # The generator stops on its own rules, such as the spare clusters' reach. The band's
            # density then still follows from its station area and width.
            last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no output"
            if not last.startswith("floorplan: "):
                raise TraceError("the floorplan generator failed for a lane of %.3f um (log %s)"
                                 % (result["lane"], os.path.join(folder, "floorplan.log")))
            result["note"] = "generator stopped: " + last[len("floorplan: "):]
            results.append(result)
            continue
        with open(os.path.join(folder, "floorplan.json")) as handle:
            plan = json.load(handle)
        band = plan["west_band"]
        if abs(plan["bands_um"]["west"] - west_w) > 1e-6 or abs(band["lane_um"] - result["lane"]) > 1e-6:
            raise TraceError("a lane of %.3f um gave a west band of %.3f um and a lane of %.3f um"
                             % (result["lane"], plan["bands_um"]["west"], band["lane_um"]))
        if abs(band["root_table_um"] + band["encoder_um"] - width) > 1e-6:
            raise TraceError("a lane of %.3f um left %.3f um of stations, not %.3f"
                             % (result["lane"], band["root_table_um"] + band["encoder_um"], width))
        if not step:
            for key in ("root_table_um", "encoder_um", "lane_um", "station_um2"):
                if abs(band[key] - west[key]) > 1e-6:
                    raise TraceError("the generator gives %s %s, the build's floorplan %s"
                                     % (key, band[key], west[key]))
        groups = plan["group_um2"]
        root_um2 = groups["root_table"] + groups["west_ports"] + groups["writer"]
        key = plan["regions"]["key_3"][0]
        result.update({
            "root": band["root_table_um"], "encoder": band["encoder_um"],
            "root_density": root_um2 / (band["root_table_um"] * core_h),
            "encoder_density": groups["root_encoder"] / (band["encoder_um"] * core_h),
            "key": "%.2f x %.2f" % (key[2] - key[0], key[3] - key[1]),
        })
        results.append(result)
    first = results[0]
    if first["moved"] or first["note"]:
        raise TraceError("the first step must be the build's own lane, and the generator must rebuild it")
    for result in results:
        slope = "-"
        if result["moved"]:
            slope = "%+.2f" % (100 * (result["density"] - first["density"]) / result["moved"])
        given = "root" in result
        rows.append(["%.3f" % result["lane"], "%.3f" % result["moved"],
                     "%.3f" % result["root"] if given else "-", "%.3f" % result["encoder"] if given else "-",
                     "%.1f%%" % (100 * result["density"]),
                     "%.1f%%" % (100 * result["root_density"]) if given else "-",
                     "%.1f%%" % (100 * result["encoder_density"]) if given else "-", slope,
                     result["key"] if given else "-", result["note"] or "-"])
        print("lane %.3f um: west band %.1f%%, %s points per um moved%s"
              % (result["lane"], 100 * result["density"], slope, ", " + result["note"] if result["note"] else ""))
    text = list_table("West band with the lane widened into it (die and field unchanged, %.2f um of core height, "
                      "%s um² of stations)" % (core_h, number(west["station_um2"], 1)),
                      ["Lane (um)", "Moved (um)", "Root table (um)", "Encoder strip (um)", "West band density",
                       "Root table density", "Encoder density", "Points per um moved", "Lane key station (um)",
                       "Note"], rows)
    path = os.path.join(arguments.out, "west_band.rst")
    with open(path, "w") as handle:
        handle.write(text)
    print("tables in %s" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("segments", help="segment patterns for flow/trace_nets.tcl")
    command.add_argument("out")
    command.add_argument("--only", help="one segment by name")

    command = commands.add_parser("row-index", help="one segment's wire in two layouts, net by net")
    command.add_argument("--layout", nargs=3, required=True, metavar=("NETS", "DEF", "FLOORPLAN"))
    command.add_argument("--reference", nargs=3, required=True, metavar=("NETS", "DEF", "FLOORPLAN"))
    command.add_argument("--names", nargs=2, default=["layout", "reference"])
    command.add_argument("--bus-nets", nargs=2, help="the bus check's net lists of both layouts, to compare")
    command.add_argument("--segment", default="final select to the slices")
    command.add_argument("--top", type=int, default=8)
    command.add_argument("--stages-layout", nargs="*", metavar="STEP=NETS")
    command.add_argument("--stages-reference", nargs="*", metavar="STEP=NETS")
    command.add_argument("--out", required=True)

    command = commands.add_parser("congestion-nets", help="the nets of a congestion report and of a region")
    command.add_argument("--report", required=True)
    command.add_argument("--guides")
    command.add_argument("--floorplan")
    command.add_argument("--area-region")
    command.add_argument("--units", type=int, default=1000)
    command.add_argument("--out", required=True)

    command = commands.add_parser("congestion", help="overflowed GCell edges, their layers and nets")
    command.add_argument("--report", required=True, help="congestion report of the last global route")
    command.add_argument("--guides", required=True)
    command.add_argument("--nets", required=True, help="flow/trace_nets.tcl report of the routed database")
    command.add_argument("--floorplan", required=True)
    command.add_argument("--area-region")
    command.add_argument("--compare", nargs="*", help="the same report from another run")
    command.add_argument("--stages", nargs="*", metavar="STEP=NETS", help="placed cells of earlier steps")
    command.add_argument("--first-report", help="congestion report of the first route, before repair")
    command.add_argument("--out", required=True)

    command = commands.add_parser("crossing-nets", help="the nets whose route guides cross vertical lines")
    command.add_argument("--guides", required=True)
    command.add_argument("--x", type=float, nargs="+", required=True, help="lines in um, on GCell edges")
    command.add_argument("--units", type=int, default=1000)
    command.add_argument("--floorplan")
    command.add_argument("--area-region")
    command.add_argument("--edges-report")
    command.add_argument("--out", required=True)

    command = commands.add_parser("crossings", help="crossings of vertical GCell edges over the full height")
    command.add_argument("--guides", required=True)
    command.add_argument("--x", type=float, nargs="+", required=True, help="lines in um, on GCell edges")
    command.add_argument("--nets", required=True, help="flow/trace_nets.tcl report of the crossing nets")
    command.add_argument("--floorplan", required=True)
    command.add_argument("--area-region")
    command.add_argument("--edges-report", help="another route's congestion report, whose GCells are counted too")
    command.add_argument("--out", required=True)

    command = commands.add_parser("west-band", help="the floorplan generator with the lane widened into the west band")
    command.add_argument("--outline", required=True)
    command.add_argument("--floorplan", required=True, help="the build's floorplan.json")
    command.add_argument("--netlist", required=True)
    command.add_argument("--package", default=os.path.join(ROOT, "rtl", "lpm_pkg.sv"))
    command.add_argument("--steps", type=int, nargs="+", default=[0, 1, 2, 5, 10, 20],
                         help="lane widths to try, in steps of 8 sites")
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        {"segments": write_segments, "row-index": row_index, "congestion-nets": congestion_nets,
         "congestion": congestion, "crossing-nets": crossing_nets, "crossings": edge_crossings,
         "west-band": west_band}[arguments.command](arguments)
    except (TraceError, bus_slack.common.CheckError, OSError) as error:
        print("trace: error: %s" % error, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
