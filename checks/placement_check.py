#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "floorplan"))
from floorplan import MACRO, read_lef  # noqa: E402

ORIENT_OF_SIDE = {"left": "FN", "right": "N"}
LAYERS = [f"M{n}" for n in range(1, 10)]
CORE_CHAINS = 7
SCAN_CHAINS = 8
SCAN_FANOUT_LIMIT = 64
UTILIZATION_GROWTH = 0.10
TOLERANCE_UM = 0.01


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
        for body in self.section(text, "NETS"):
            name = self.plain(body.split()[1])
            self.nets[name] = [(self.plain(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/placed.def")
    parser.add_argument("--floorplan", default="build/floorplan/floorplan.json")
    parser.add_argument("--config", default="flow/config.mk")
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
        masters = {}
        for vt in ("R", "L", "SL"):
            read_lef(os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), masters)
        read_lef(os.path.join(args.platform, "lef", f"{MACRO}.lef"), masters)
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
        area = sum(size(n)[0] * size(n)[1] for n in layout.components)
        utilization = area / core_um2
        figures["utilization_start"] = plan["utilization"]
        figures["utilization_placed"] = round(utilization, 4)
        if abs(plan["utilization"] - plan["utilization_target"]) > 0.01:
            miss(f"floorplan utilization {plan['utilization']:.3f} is off its target {plan['utilization_target']}")
        if utilization > plan["utilization_target"] + UTILIZATION_GROWTH:
            miss(f"placed utilization {utilization:.3f} grew past {plan['utilization_target'] + UTILIZATION_GROWTH:.2f}")

        # Macros: slot, orientation, keep-out
        macros = {n: c for n, c in layout.components.items() if c["master"] == MACRO}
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
            if component["master"] == MACRO or component["place"] is None:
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

        # Slice channel density (R7)
        limit = plan["channel_density_limit"]
        densities = {}
        channel_area = defaultdict(float)
        for name, component in layout.components.items():
            if component["master"] == MACRO:
                continue
            point = center(name)
            for slice_index, channel in plan["channels"].items():
                if inside(point, [channel]):
                    channel_area[slice_index] += size(name)[0] * size(name)[1]
                    break
        for slice_index, channel in plan["channels"].items():
            density = channel_area[slice_index] / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
            densities[slice_index] = round(density, 3)
            if density > limit:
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
