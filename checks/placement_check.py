#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "floorplan"))
from floorplan import read_cell_lefs, read_lef  # noqa: E402
import common  # noqa: E402

ORIENT_OF_SIDE = {"left": "FN", "right": "N"}
LAYERS = [f"M{n}" for n in range(1, 10)]
CORE_CHAINS = 7
SCAN_CHAINS = 8
SCAN_FANOUT_LIMIT = 64
UTILIZATION_GROWTH = 0.10
TOLERANCE_UM = 0.01
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
RELEASE_PINS = "floorplan/release_pins.tcl"
PLACE_PIN = re.compile(r"^place_pin\s+-pin_name\s+\{(\S+)\}\s+-layer\s+(\S+)\s+-location\s+\{(\S+)\s+(\S+)\}"
                       r"\s+-pin_size\s+\{(\S+)\s+(\S+)\}$")
EDGES = ("west", "east", "north", "south")
LISTED = 5
WEST_BAND = ("root_table", "root_encoder", "west_ports", "writer")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
MACRO_DRIVER_MASTER = "BUFx12f_ASAP7_75t_L"
MACRO_DRIVER_PREFIX = "macro_clock_driver_"
SLICE_NAME = re.compile(r"^g_slice\[(\d+)\][./]")
# The plan puts a driver's centre 2.6 um from its pin (halo, 0.1 um and half the buffer).
# Legalization moved drivers up to 3.3 um further in the routed derivatives, so the bound is
# the halo and the buffer's width with 5 um for legalization and repair.
DRIVER_MOVE_UM = 5.0


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.units for v in die]
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.rows = [(int(x) / self.units, int(y) / self.units, int(nx), int(ny), int(sx) / self.units, int(sy) / self.units, site)
                     for site, x, y, nx, ny, sx, sy in re.findall(
                         r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                         text, flags=re.M)]
        for body in self.section(text, "COMPONENTS"):
            words = body.split()
            name, master = self.plain(words[1]), words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", body)
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4)) if place else None
            self.components[name] = {"master": master, "place": location}
        for body in self.section(text, "PINS"):
            name = self.plain(body.split()[1])
            net = re.search(r"\+\s+NET\s+(\S+)", body)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
                continue
            self.pins[name] = {
                "net": self.plain(net.group(1)) if net else None,
                "place": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "direction": direction.group(1) if direction else None,
            }
        self.net_use = {}
        for body in self.section(text, "NETS"):
            name = self.plain(body.split()[1])
            use = re.search(r"\+\s+USE\s+(\S+)", body)
            self.net_use[name] = use.group(1) if use else "SIGNAL"
            # A routed net's wires follow its pins, and their points must not read as pins
            self.nets[name] = [(self.plain(c), p) for c, p in
                               re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", body)[0])]
        for body in self.section(text, "REGIONS"):
            name = body.split()[1]
            points = [int(v) / self.units for v in re.findall(r"-?\d+", body.split("+")[0].split(None, 2)[2])]
            self.regions[name] = [points[i:i + 4] for i in range(0, len(points), 4)]
        for body in self.section(text, "GROUPS"):
            words = body.split("+")[0].split()
            region = re.search(r"\+\s+REGION\s+(\S+)", body)
            self.groups[words[1]] = {"members": [self.plain(w) for w in words[2:]],
                                     "region": region.group(1) if region else None}

    @staticmethod
    def plain(name):
        return name.replace("\\", "")

    @staticmethod
    def section(text, keyword):
        match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END\s+{keyword}", text, flags=re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def layout_masters(layout, lef_dir):
    """The kit's cells and every other master that the layout places, each from its own LEF"""
    masters = read_cell_lefs(lef_dir)
    for name in {c["master"] for c in layout.components.values()} - set(masters):
        read_lef(os.path.join(lef_dir, f"{name}.lef"), masters)
    return masters


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def inside(point, boxes):
    x, y = point
    return any(b[0] - TOLERANCE_UM <= x <= b[2] + TOLERANCE_UM and b[1] - TOLERANCE_UM <= y <= b[3] + TOLERANCE_UM for b in boxes)


def read_sites(path, sites):
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "SITE":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sites[name] = (float(words[1]), float(words[3]))
            name = None


# Kept apart from the floorplan generator's reader on purpose, so that each catches the other's faults
def read_pin_order(path):
    """Pins of a placement file with the edge that each one lies on."""
    pins = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = PLACE_PIN.match(text)
        if not match:
            raise ValueError(f"{path} line {number}: cannot read {text[:80]!r}")
        pins.append({"name": match.group(1), "location": (float(match.group(3)), float(match.group(4)))})
    if not pins:
        raise ValueError(f"{path} places no pins")
    names = [p["name"] for p in pins]
    if len(set(names)) != len(names):
        raise ValueError(f"{path} places a pin twice")

    # The outermost x or y of the whole set marks each edge
    low_x = min(p["location"][0] for p in pins)
    high_x = max(p["location"][0] for p in pins)
    low_y = min(p["location"][1] for p in pins)
    high_y = max(p["location"][1] for p in pins)
    for p in pins:
        x, y = p["location"]
        edges = [edge for edge, on in (("west", x == low_x), ("east", x == high_x),
                                       ("south", y == low_y), ("north", y == high_y)) if on]
        if len(edges) != 1:
            raise ValueError(f"pin {p['name']} of {path} lies on {len(edges)} edges")
        p["edge"] = edges[0]
    return pins


def along_edge(edge, point):
    return point[1] if edge in ("west", "east") else point[0]


def overlap_um2(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/placed.def")
    parser.add_argument("--floorplan", default="build/floorplan/floorplan.json")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="a routed DEF's fill and decap cells are left out of its utilization")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    misses = []
    figures = {}

    def miss(message):
        misses.append(message)

    try:
        layout = Def(args.def_path)
        plan = json.load(open(args.floorplan))
        flow = settings(args.config)
        macro_names = set(common.design()["macros"])
        masters = read_cell_lefs(os.path.join(args.platform, "lef"), sorted(macro_names))
        sites = {}
        read_sites(os.path.join(args.platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"), sites)
        clock_pins = {}
        if plan.get("macro_drivers") == "tree":
            for name in macro_names:
                clock_pins[name] = read_pin_box(os.path.join(args.platform, "lef", f"{name}.lef"), "clk")
        order_path = plan.get("pin_order", RELEASE_PINS)
        if not os.path.isabs(order_path):
            order_path = os.path.normpath(os.path.join(ROOT, order_path))
        reference = read_pin_order(order_path)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"placement check: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    def size(name):
        master = layout.components[name]["master"]
        if master not in masters:
            raise KeyError(f"no LEF view of {master}")
        return masters[master]["size"]

    def center(name):
        x, y, orient = layout.components[name]["place"]
        width, height = size(name)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    try:
        # Outline and utilization
        core = plan["core"]
        core_um2 = (core[2] - core[0]) * (core[3] - core[1])
        if any(abs(a - b) > TOLERANCE_UM for a, b in zip(layout.die, plan["die"])):
            miss(f"die {layout.die} differs from the floorplan's {plan['die']}")
        unplaced = [n for n, c in layout.components.items() if c["place"] is None]
        if unplaced:
            miss(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
        counted = [n for n, c in layout.components.items()
                   if args.stage == "placed" or not c["master"].startswith(("FILLER", "DECAP", "FILL"))]
        area = sum(size(n)[0] * size(n)[1] for n in counted)
        counted = set(counted)
        utilization = area / core_um2
        figures["utilization_start"] = plan["utilization"]
        figures["utilization_placed"] = round(utilization, 4)
        if abs(plan["utilization"] - plan["utilization_target"]) > 0.01:
            miss(f"floorplan utilization {plan['utilization']:.3f} is off its target {plan['utilization_target']}")
        if utilization > plan["utilization_target"] + UTILIZATION_GROWTH:
            miss(f"placed utilization {utilization:.3f} grew past {plan['utilization_target'] + UTILIZATION_GROWTH:.2f}")

        # Macros: slot, orientation, keep-out
        macros = {n: c for n, c in layout.components.items() if c["master"] in macro_names}
        if len(macros) != 2 * plan["slices"]:
            miss(f"{len(macros)} macros placed, {2 * plan['slices']} expected")
        halos = []
        for name, component in macros.items():
            match = re.match(r"^g_slice\[(\d+)\][./]u_slice[./]u_sram_(left|right)[./]", name)
            if not match:
                miss(f"macro {name} belongs to no slice")
                continue
            slice_index, side = match.group(1), match.group(2)
            x, y, orient = component["place"]
            if orient != ORIENT_OF_SIDE[side]:
                miss(f"macro {name} is {orient}, the {side} macro must be {ORIENT_OF_SIDE[side]}")
            slot = plan["macros"].get(slice_index, {}).get(side)
            if slot is None or abs(slot[0] - x) > TOLERANCE_UM or abs(slot[1] - y) > TOLERANCE_UM:
                miss(f"macro {name} at ({x}, {y}) is off its slot {slot}")
            channel = plan["channels"][slice_index]
            if (side == "left" and x >= channel[0]) or (side == "right" and x <= channel[2]):
                miss(f"macro {name} is on the wrong side of its channel")
            width, height = size(name)
            gap = plan["row_gap_um"]
            halos.append((name, [x - gap, y - gap, x + width + gap, y + height + gap]))
        intruders = 0
        for name, component in layout.components.items():
            if component["master"] in macro_names or component["place"] is None:
                continue
            point = center(name)
            for _, halo in halos:
                if inside(point, [[halo[0] + 2 * TOLERANCE_UM, halo[1] + 2 * TOLERANCE_UM,
                                   halo[2] - 2 * TOLERANCE_UM, halo[3] - 2 * TOLERANCE_UM]]):
                    intruders += 1
                    if intruders <= 3:
                        miss(f"cell {name} stands in a macro keep-out")
                    break
        figures["keep_out_intruders"] = intruders

        # Pins by edge
        edge_of = {"left": lambda p: abs(p[0] - layout.die[0]), "right": lambda p: abs(p[0] - layout.die[2]),
                   "bottom": lambda p: abs(p[1] - layout.die[1]), "top": lambda p: abs(p[1] - layout.die[3])}
        wrong_pins = 0
        for name, pin in layout.pins.items():
            rules = [r for r in plan["pins"] if name.startswith(r["prefix"])]
            if not rules:
                miss(f"pin {name} has no edge in the floorplan")
                continue
            rule = rules[0]
            point = pin["place"]
            along = point[1] if rule["edge"] in ("left", "right") else point[0] if point else None
            if point is None or edge_of[rule["edge"]](point) > 1.0 or not rule["begin"] - 1 <= along <= rule["end"] + 1:
                wrong_pins += 1
                if wrong_pins <= 3:
                    miss(f"pin {name} at {point} is off its stretch of the {rule['edge']} edge")
        figures["pins_off_edge"] = wrong_pins

        # Pin order along each edge against the reference placement
        die_edges = {"west": lambda p: abs(p[0] - layout.die[0]), "east": lambda p: abs(p[0] - layout.die[2]),
                     "south": lambda p: abs(p[1] - layout.die[1]), "north": lambda p: abs(p[1] - layout.die[3])}
        placed_edge = {}
        for name, pin in layout.pins.items():
            if pin["place"] is not None:
                placed_edge[name] = min(EDGES, key=lambda edge: die_edges[edge](pin["place"]))
        reference_edge = {p["name"]: p["edge"] for p in reference}
        figures["pin_order_reference"] = os.path.relpath(order_path, ROOT)
        order_figures = {}
        for edge in EDGES:
            want = [p["name"] for p in sorted((p for p in reference if p["edge"] == edge),
                                              key=lambda p: along_edge(edge, p["location"]))]
            have = sorted((name for name, placed in placed_edge.items() if placed == edge),
                          key=lambda name: along_edge(edge, layout.pins[name]["place"]))
            found = []
            for name in want:
                if name not in layout.pins:
                    found.append(f"pin {name} of the {edge} edge is not in the layout")
                elif name not in placed_edge:
                    found.append(f"pin {name} of the {edge} edge is not placed")
                elif placed_edge[name] != edge:
                    found.append(f"pin {name} is on the {placed_edge[name]} edge, the reference has it on the {edge} edge")
            found += [f"pin {name} on the {edge} edge is not in the reference" for name in have if name not in reference_edge]
            common_want = [name for name in want if placed_edge.get(name) == edge]
            common_have = [name for name in have if reference_edge.get(name) == edge]
            found += [f"{edge} edge pin {index + 1} is {placed}, the reference order has {wanted}"
                      for index, (placed, wanted) in enumerate(zip(common_have, common_want)) if placed != wanted]
            for message in found[:LISTED]:
                miss(f"pin order: {message}")
            if len(found) > LISTED:
                miss(f"pin order: {len(found) - LISTED} more differences on the {edge} edge")
            order_figures[edge] = {"compared": len(common_have), "order_equal": want == have}
        figures["pin_order"] = order_figures

        # Band density, reported without a limit. A band's cells are the standard cells other than
        # fill whose centre lies in it, and its area is that of the site rows inside it, which stop
        # row_gap_um short of every macro, so the macro halos do not count.
        bands_um = plan["bands_um"]
        field_x0 = core[0] + bands_um["west"]
        field_x1 = field_x0 + bands_um["macros"]
        bands = {
            "west": [box for label in WEST_BAND for box in plan["regions"][label]],
            "field_south": [[field_x0, core[1], field_x1, core[1] + plan["field_rows_um"]["south"]]],
            "field_north": [[field_x0, core[3] - plan["field_rows_um"]["north"], field_x1, core[3]]],
            "east": [[core[2] - bands_um["east"], core[1], core[2], core[3]]],
        }
        for label, boxes in bands.items():
            if any(overlap_um2(a, b) for i, a in enumerate(boxes) for b in boxes[i + 1:]):
                raise ValueError(f"the boxes of the {label} band overlap")
        if not layout.rows:
            raise ValueError("the DEF has no rows")
        rows_um2 = defaultdict(float)
        for x, y, count_x, count_y, step_x, step_y, site in layout.rows:
            site_w, site_h = sites[site]
            row = [x, y, x + (count_x - 1) * step_x + site_w, y + (count_y - 1) * step_y + site_h]
            for label, boxes in bands.items():
                rows_um2[label] += sum(overlap_um2(row, box) for box in boxes)
        cells_um2 = defaultdict(float)
        for name, component in layout.components.items():
            if component["master"] in macro_names or component["master"].startswith(("FILLER", "DECAP", "FILL")):
                continue
            point = center(name)
            for label, boxes in bands.items():
                if inside(point, boxes):
                    cells_um2[label] += size(name)[0] * size(name)[1]
                    break
        figures["band_density"] = {label: round(cells_um2[label] / rows_um2[label], 3) if rows_um2[label] else None
                                   for label in bands}
        figures["band_rows_um2"] = {label: round(rows_um2[label], 1) for label in bands}

        # Station regions and their members
        for label, boxes in plan["regions"].items():
            group = layout.groups.get(label)
            if group is None or group["region"] not in layout.regions:
                miss(f"region {label} is missing from the layout")
                continue
            region_boxes = layout.regions[group["region"]]
            if sorted(map(tuple, region_boxes)) != sorted(tuple(round(v, 3) for v in b) for b in boxes):
                miss(f"region {label} has boxes {region_boxes}, the floorplan says {boxes}")
            outside = [m for m in group["members"] if m in layout.components and not inside(center(m), region_boxes)]
            if outside:
                miss(f"{len(outside)} cells of region {label} lie outside it, such as {outside[0]}")
            if not group["members"]:
                miss(f"region {label} has no cells")

        # Outline rules, decided from the nets and the cells' positions rather than from region
        # membership, since the cells that escape a region are the ones that never joined it
        if "select_cone" in plan:
            rule = plan["select_cone"]
            boxes = plan["regions"][rule["region"]]
            cone = select_cone(layout, masters, rule["start"], rule["end"])
            outside = sorted(n for n in cone if not inside(center(n), boxes))
            cone_um2 = sum(size(n)[0] * size(n)[1] for n in cone if inside(center(n), boxes))
            rows_um2 = sum(overlap_um2(row, box) for row in row_boxes(layout, sites) for box in boxes)
            figures["select_cone"] = {"cells": len(cone), "in_region": len(cone) - len(outside),
                                      "region_fill": round(cone_um2 / rows_um2, 3) if rows_um2 else None}
            if not cone:
                miss(f"the select cone from {rule['start']} to {rule['end']} has no cells")
            if outside:
                miss(f"{len(outside)} of {len(cone)} cells of the select cone lie outside region {rule['region']}, "
                     f"such as {outside[0]}")
        for label in plan.get("load_regions", []):
            boxes = plan["regions"][label]
            strays, members = repeaters_among_loads(layout, masters, boxes, center)
            figures.setdefault("load_regions", {})[label] = {"repeaters_inside": members, "repeaters_outside": len(strays)}
            if strays:
                miss(f"{len(strays)} repeaters whose loads all lie in region {label} stand outside it, such as {strays[0]}")

        # Macro clock drivers in the tree, which the clock tree stage makes: a placed DEF has
        # none yet, so the rules are read on the routed DEF only, and the report says so
        if plan.get("macro_drivers") == "tree":
            if args.stage == "routed":
                macro_clock_tree(layout, masters, macros, plan, center, clock_pins, miss, figures)
            else:
                print("macro clock drivers: not read at the placed stage, before the clock tree makes them")

        # Slice channel density (R7)
        limit = plan["channel_density_limit"]
        densities = {}
        channel_area = defaultdict(float)
        for name, component in layout.components.items():
            if component["master"] in macro_names or name not in counted:
                continue
            point = center(name)
            for slice_index, channel in plan["channels"].items():
                if inside(point, [channel]):
                    channel_area[slice_index] += size(name)[0] * size(name)[1]
                    break
        for slice_index, channel in plan["channels"].items():
            density = channel_area[slice_index] / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
            densities[slice_index] = round(density, 3)
            # The limit is placement's. A routed channel also holds the clock tree's buffers.
            if density > limit and args.stage == "placed":
                miss(f"slice {slice_index} channel is {100 * density:.0f}% full, over the limit of {100 * limit:.0f}%")
        figures["channel_density"] = densities
        figures["channel_density_limit"] = limit

        # Scan chains
        chains = trace_chains(layout, masters)
        figures["scan_chains"] = {i: {"flops": len(c["flops"]), "domain": c["domain"]} for i, c in chains.items()}
        if len(chains) != SCAN_CHAINS:
            miss(f"{len(chains)} scan chains traced, {SCAN_CHAINS} expected")
        for index, chain in sorted(chains.items()):
            expected = "clk" if index < CORE_CHAINS else "ring_clk"
            if chain["error"]:
                miss(f"scan chain {index}: {chain['error']}")
            if set(chain["domains"]) != {expected}:
                miss(f"scan chain {index} holds registers of {sorted(chain['domains'])}, only {expected} expected")
            if chain["flops"] and "stage1_q" in chain["flops"][-1]:
                miss(f"scan chain {index} ends on a synchronizer's first stage {chain['flops'][-1]}")
        scan_flops = {n for n, c in layout.components.items() if c["master"].startswith("SDFH")}
        chained = {f for c in chains.values() for f in c["flops"]}
        if scan_flops - chained:
            miss(f"{len(scan_flops - chained)} scan flops are on no chain")
        se_fanout = max((sum(1 for c, p in pins if p == "SE" and c in scan_flops) for pins in layout.nets.values()), default=0)
        figures["scan_enable_fanout"] = se_fanout
        if se_fanout > SCAN_FANOUT_LIMIT:
            miss(f"a scan enable net drives {se_fanout} scan flops; scan_en needs a buffer tree")

        # Routing layers
        low, high = flow.get("MIN_ROUTING_LAYER"), flow.get("MAX_ROUTING_LAYER")
        figures["routing_layers"] = f"{low}-{high}"
        if low not in LAYERS or high not in LAYERS:
            miss(f"routing layers {low} to {high} are not set in {args.config}")
        elif high != "M7" or LAYERS.index(low) > LAYERS.index(high):
            miss(f"routing layers {low} to {high} leave the signal layers M1 to M7")
    except (KeyError, TypeError, ValueError, IndexError, AttributeError) as error:
        print(f"placement check: cannot evaluate the layout: {error!r}", file=sys.stderr)
        return 2

    print(json.dumps(figures, indent=1))
    for message in misses:
        print(f"MISS {message}")
    print(f"placement check: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


def read_pin_box(path, pin):
    """Bounding box of a macro pin's shapes in the LEF's own coordinates."""
    inside_pin = False
    box = None
    for line in open(path):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside_pin = True
        elif inside_pin and words[:2] == ["END", pin]:
            break
        elif inside_pin and words and words[0] == "RECT" and words[1] != "MASK":
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            if box is not None:
                x0, y0, x1, y1 = min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)
            box = [x0, y0, x1, y1]
    if box is None:
        raise ValueError(f"{path} has no shape for pin {pin}")
    return box


def pin_point(layout, masters, name, box):
    x, y, orient = layout.components[name]["place"]
    width, height = masters[layout.components[name]["master"]]["size"]
    px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    offset = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
              "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}[orient]
    return x + offset[0], y + offset[1]


def macro_clock_tree(layout, masters, macros, plan, center, clock_pins, miss, figures):
    """Macro clock drivers that joined the tree: each beside its macro's clock pin and driving it
    alone, and each net that feeds them driving tree cells besides, never a register."""
    net_of = {}
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, connections in layout.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    outputs[net].append(f"port {pin}")
                continue
            direction = masters[layout.components[component]["master"]]["pins"][pin]["dir"]
            if direction == "OUTPUT":
                outputs[net].append(component)
            elif direction == "INPUT":
                inputs[net].append((component, pin))

    # Planned drivers
    bound = plan["row_gap_um"] + masters[MACRO_DRIVER_MASTER]["size"][0] + DRIVER_MOVE_UM
    leaves = defaultdict(lambda: {"drivers": [], "slices": set()})
    distances = {}
    for macro in sorted(m for m in macros if SLICE_NAME.match(m)):
        pin = f"{macro}/clk"
        net = net_of.get((macro, "clk"))
        if net is None:
            miss(f"macro clock pin {pin} is on no net")
            continue
        if len(outputs[net]) != 1:
            miss(f"macro clock net {net} of {pin} has {len(outputs[net])} drivers, one expected")
            continue
        driver = outputs[net][0]
        master = layout.components.get(driver, {}).get("master")
        if not driver.startswith(MACRO_DRIVER_PREFIX) or master != MACRO_DRIVER_MASTER:
            miss(f"{pin} is driven by {driver} ({master}), not by a macro clock driver")
            continue
        others = [f"{c}/{p}" for c, p in inputs[net] if (c, p) != (macro, "clk")]
        if others:
            more = f" and {len(others) - 1} more pins" if len(others) > 1 else ""
            miss(f"macro clock driver {driver} drives {others[0]}{more} besides {pin}")
        x, y = center(driver)
        pin_x, pin_y = pin_point(layout, masters, macro, clock_pins[layout.components[macro]["master"]])
        distances[driver] = math.hypot(x - pin_x, y - pin_y)
        if distances[driver] > bound:
            miss(f"macro clock driver {driver} stands {distances[driver]:.1f} um from {pin}, "
                 f"over the {bound:.1f} um the plan allows")
        feed = net_of.get((driver, "A"))
        if feed is None:
            miss(f"macro clock driver {driver} has no input net")
            continue
        leaves[feed]["drivers"].append(driver)
        leaves[feed]["slices"].add(int(SLICE_NAME.match(macro).group(1)))
    worst = max(distances, key=distances.get, default=None)
    figures["macro_clock_drivers"] = {"checked": len(distances), "bound_um": round(bound, 2),
                                      "worst": worst, "worst_um": round(distances[worst], 2) if worst else None}

    # Nets that feed macro drivers. The tree builder hangs each driver one level above the
    # register leaves, where the time behind it is balanced, so such a net drives only tree
    # cells and macro drivers, and no register shares its edge with the macros' load.
    strays = []
    feed_figures = {}
    for feed, found in sorted(leaves.items()):
        slices = sorted(found["slices"])
        for component, pin in inputs[feed]:
            if component in found["drivers"]:
                continue
            master = layout.components[component]["master"]
            if REPEATER.match(master) or master.startswith("ICG"):
                continue
            strays.append((feed, slices, f"{component}/{pin}"))
        feed_figures[feed] = {"slices": slices, "drivers": len(found["drivers"]), "loads": len(inputs[feed])}
    for feed, slices, load in strays[:LISTED]:
        named = f"slice {slices[0]}" if len(slices) == 1 else "slices " + ", ".join(map(str, slices))
        miss(f"clock net {feed} feeds macro drivers of {named} and also drives {load}")
    if len(strays) > LISTED:
        miss(f"{len(strays) - LISTED} more loads beside macro drivers that are no tree cells")
    figures["macro_clock_feeds"] = feed_figures

    # Port registers that the port step moved, reported without a limit. The tree builder
    # leaves a gate driving either its buffers or its registers, so a register beside buffers
    # on a gate's output was hung there later.
    gated = 0
    for net, drivers in outputs.items():
        if len(drivers) != 1 or not layout.components.get(drivers[0], {}).get("master", "").startswith("ICG"):
            continue
        masters_on_net = [(layout.components[c]["master"], p) for c, p in inputs[net]]
        if any(REPEATER.match(m) for m, _ in masters_on_net):
            gated += sum(1 for m, p in masters_on_net if p == "CLK" and SEQUENTIAL.match(m) and not m.startswith("ICG"))
    figures["port_clock_moves"] = {
        "delay_buffers": sum(1 for n in layout.components if n.startswith("port_clock_delay_")),
        "registers_on_gate_outputs": gated,
    }


def row_boxes(layout, sites):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y, site in layout.rows:
        site_w, site_h = sites[site]
        boxes.append([x, y, x + (count_x - 1) * step_x + site_w, y + (count_y - 1) * step_y + site_h])
    return boxes


def pin_directions(layout, masters):
    drivers = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = layout.components[component]["master"]
            if master not in masters or pin not in masters[master]["pins"]:
                raise KeyError(f"pin {pin} of {component} ({master}) has no LEF view")
            direction = masters[master]["pins"][pin]["dir"]
            if direction == "OUTPUT":
                drivers[net] = component
            elif direction == "INPUT":
                loads[net].append((component, pin))
    return drivers, loads


def select_cone(layout, masters, start, end):
    """Logic between the start registers and the end registers' D pins, as the bus check traces a
    segment, without the repeaters after the last gate, which carry the result to the slices."""
    drivers, loads = pin_directions(layout, masters)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, component in drivers.items():
        outputs[component].append(net)
    for net, pins in loads.items():
        for component, pin in pins:
            inputs[component].append((net, pin))

    def logic(component):
        return not SEQUENTIAL.match(layout.components[component]["master"])

    starts = [c for c in layout.components if not logic(c) and re.match(start, c)]
    ends = [c for c in layout.components if not logic(c) and re.match(end, c)]
    forward = set()
    work = [net for c in starts for net in outputs[c]]
    while work:
        for component, _ in loads.get(work.pop(), []):
            if logic(component) and component not in forward:
                forward.add(component)
                work += outputs[component]
    backward = set()
    work = [net for c in ends for net, pin in inputs[c] if pin == "D"]
    while work:
        component = drivers.get(work.pop())
        if component and logic(component) and component not in backward:
            backward.add(component)
            work += [net for net, _ in inputs[component]]
    between = forward & backward
    cone = {c for c in between if not REPEATER.match(layout.components[c]["master"])}
    grown = True
    while grown:
        grown = False
        for component in between - cone:
            if any(load in cone for net in outputs[component] for load, _ in loads.get(net, [])):
                cone.add(component)
                grown = True
    return cone


def repeaters_among_loads(layout, masters, boxes, center):
    """Signal buffers and inverters whose loads all lie in the boxes: those outside, and the count inside."""
    drivers, loads = pin_directions(layout, masters)
    strays = []
    members = 0
    for net, component in drivers.items():
        if not REPEATER.match(layout.components[component]["master"]) or layout.net_use.get(net) == "CLOCK":
            continue
        sinks = loads.get(net, [])
        if not sinks or any(c == "PIN" for c, _ in layout.nets[net]):
            continue
        if any(masters[layout.components[c]["master"]]["pins"][p].get("use") == "CLOCK" for c, p in sinks):
            continue
        if all(inside(center(c), boxes) for c, _ in sinks):
            if inside(center(component), boxes):
                members += 1
            else:
                strays.append(component)
    return sorted(strays), members


def trace_chains(layout, masters):
    loads = defaultdict(list)
    drivers = {}
    pin_of_net = defaultdict(list)
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                pin_of_net[net].append(pin)
                continue
            master = layout.components.get(component, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin, {}).get("dir")
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            elif direction == "INPUT":
                loads[net].append((component, pin))
    net_of = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    def clock_port(net):
        for _ in range(64):
            ports = [p for p in pin_of_net.get(net, []) if layout.pins.get(p, {}).get("direction") == "INPUT"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            component, _ = drivers[net]
            net = net_of.get((component, "CLK"), net_of.get((component, "A")))
            if net is None:
                return None
        return None

    def single_path(component):
        pins = masters.get(layout.components[component]["master"], {}).get("pins", {})
        inputs = [p for p, v in pins.items() if v["dir"] == "INPUT"]
        return len(inputs) == 1

    # The next scan input after a net, through the buffers and inverters that repair put
    # on the register's output; functional loads are passed by
    def next_link(net, index):
        frontier = [net]
        visited = set()
        for _ in range(16):
            following = []
            for current in frontier:
                if current in visited:
                    continue
                visited.add(current)
                if f"scan_out[{index}]" in pin_of_net.get(current, []):
                    return "end"
                for component, load_pin in loads.get(current, []):
                    master = layout.components[component]["master"]
                    if master.startswith("SDFH") and load_pin == "SI":
                        return component
                    if single_path(component) and not master.startswith(("SDF", "DFF", "ICG")):
                        outputs = [p for p, v in masters[master]["pins"].items() if v["dir"] == "OUTPUT"]
                        following.append(net_of.get((component, outputs[0])))
            frontier = [n for n in following if n]
            if not frontier:
                return None
        return None

    chains = {}
    for name, pin in layout.pins.items():
        match = re.match(r"^scan_in\[(\d+)\]$", name)
        if not match:
            continue
        index = int(match.group(1))
        chain = {"flops": [], "domains": set(), "error": None, "domain": None}
        net = pin["net"]
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = next_link(net, index)
            if found == "end":
                break
            if found is None:
                chain["error"] = f"is cut after {len(chain['flops'])} flops"
                break
            chain["flops"].append(found)
            chain["domains"].add(clock_port(net_of.get((found, "CLK"))))
            net = net_of.get((found, "QN"))
        else:
            chain["error"] = "does not reach its scan_out port"
        chain["domain"] = "/".join(sorted(str(d) for d in chain["domains"]))
        chains[index] = chain
    return chains


if __name__ == "__main__":
    sys.exit(main())
