#!/usr/bin/env python3
"""Leveret floorplan: outline, macro slots, regions and pin edges from the synthesized netlist."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

MACRO = "fakeram7_128x64"
CHANNEL_UM = 22.0
ROW_GAP_UM = 2.0
DIE_MARGIN_UM = 2.16
SITE_UM = 0.054
ROW_UM = 0.27
REGION_DENSITY = 0.55
WEST_DENSITY = 0.55
WEST_GROUPS = ("root_table", "root_encoder", "west_ports", "writer")

# Slices start on multiples of 2.16 um from the core edge, a whole number of rows and of
# M4 tracks, so the macros' pins stay on track and the macros on the row grid.
STACK_GRID_UM = 2.16

# Macros never abut. Their M4 shapes fill the whole outline, so back-to-back columns stand
# four sites apart and stacked slices at least one stack grid apart, which also clears the
# pins at the top and bottom edges for the router.
MACRO_GAP_UM = 4 * SITE_UM
PORT_DENSITY = 0.35
# Free lane between the west band's stations and the macro field. Without it the nets
# from the encoders crowd the corners of the first column and global routing overflows.
LANE_UM = 8.64
# The key copies that carry the key from the root table to the slices. Each stands above
# the winner of the column that the outline names for it, or in the lane.
KEY_STAGES = (3, 4, 5)
KEY_COLUMNS = {"4": "first", "5": "middle"}
CHANNEL_ALLOWANCE = 0.15
CHANNEL_CAP = 0.65

# Spare clusters: the mix of one cluster, the reach that every logic cell must be within
# and the reach that the generator designs for, which leaves room for legalization
SPARE_MIX = (
    ("flop_0", "SDFHx1"), ("flop_1", "SDFHx1"),
    ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("inv_2", "INVx1"), ("inv_3", "INVx1"),
    ("buf", "BUFx4"), ("nand", "NAND2x1"), ("nor", "NOR2x1"), ("and", "AND2x2"),
    ("aoi", "AOI21x1"), ("oai", "OAI21x1"), ("xor", "XOR2x2"), ("ao", "AO32x1"),
    ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1"),
)
SPARE_REACH_UM = 30.0
SPARE_DESIGN_REACH_UM = 28.0
SPARE_AREA_SHARE = (0.01, 0.02)
# Rows that the stations of the bus plan take, grown by this margin, hold no cluster
STATION_MARGIN_UM = 0.54
# In a channel the read station lines up with the macros' read data pins and the row index
# registers with the address pins, each with this margin
PIN_ROWS_MARGIN_UM = 1.0
# The power grid's M5 strap pair over a macro (VDD, gap, VSS, as in flow/pdn.tcl), which
# starts half a pitch in from the macro's west edge. Each macro needs two pairs at least.
MACRO_STRAP_PAIR_UM = 0.12 + 0.072 + 0.12
MACRO_STRAP_PITCH_UM = 2.16

# Settings that an outline file may change for its own floorplan. These defaults are
# release 1.0's floorplan, which every release at its outline keeps.
DEFAULTS = {
    "macro": MACRO,
    "columns": None,
    "utilization": 0.48,
    "channel_um": CHANNEL_UM,
    "lane_um": LANE_UM,
    "west_density": WEST_DENSITY,
    "region_density": REGION_DENSITY,
    "port_density": PORT_DENSITY,
    "channel_allowance": CHANNEL_ALLOWANCE,
    "channel_cap": CHANNEL_CAP,
    "stack_align": "down",
    "stage10": "east_band",
    "lane_rows_only": False,
    "place_density": None,
    "macro_strap_pitch_um": None,
    "setup_margin_ps": None,
    "keep_port_buffers": False,
    "key_columns": KEY_COLUMNS,
    "block_column": "middle",
    "block_side": "below",
    "spare_lattice": [2, 4],
    "slice_gap_clusters": False,
    "ring_node_at": "middle",
    "ring_clusters_per_column": 0,
    "ring_cluster_at_writer": False,
    "ring_reach_um": None,
    "ring_design_reach_um": None,
    "pin_order": None,
    "select_region": False,
    "load_regions": [],
    "clock_tree_style": "",
    "macro_drivers": "leaf",
    "reduction_margin_ps": None,
    "route_hold_margin_ps": None,
    "own_clock_trees": [],
    "clock_trunk_levels": {},
    "row_index_margin_ps": None,
}

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_TWIN = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$")
UNSCANNED = re.compile(r"^u_(core|ring)_reset_sync[./]")
SEP = r"[./]"

# The row index's final select: the logic between the stage 3 group winners and the slices'
# stage 4 address and read-enable flops, as the bus check finds the segment
SELECT_REGION = "row_select"
SELECT_START = rf"^u_root_encoder{SEP}g_group\[\d+\]{SEP}stage3_"
SELECT_END = rf"^g_slice\[\d+\]{SEP}u_slice{SEP}stage4_(address|read)_q"


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid, mode="near"):
    steps = value / grid
    steps = {"near": round(steps), "up": math.ceil(steps - 1e-9), "down": math.floor(steps + 1e-9)}[mode]
    return round(steps * grid, 4)


# Library views

def read_cell_lefs(lef_dir, macros=()):
    """The standard cells of the three Vts and the named macros, from the kit's LEF folder"""
    masters = {}
    for name in [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [f"{m}.lef" for m in macros]:
        read_lef(os.path.join(lef_dir, name), masters)
    return masters


def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"dir": "INOUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["dir"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin and words[1] != "MASK":
                low, high = float(words[2]), float(words[4])
                span = masters[name]["pins"][pin].get("y", (low, high))
                masters[name]["pins"][pin]["y"] = (min(span[0], low), max(span[1], high))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


# Netlist

TERM = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+))?\s*\])?")
CONST = re.compile(r"^\d*'[bhdo][0-9a-fA-FxXzZ_]+$|^\d+$")


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules; a flat netlist is expected")
        self.top = modules[0]
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            self.statement(statement.strip())

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in self.split_concat(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if CONST.match(expression.replace(" ", "")):
            width = int(expression.split("'")[0]) if "'" in expression and expression.split("'")[0] else 1
            return [None] * width
        match = TERM.match(expression)
        if not match:
            return [None]
        base = match.group(1).lstrip("\\")
        if match.group(2) is None:
            if base in self.widths:
                high, low = self.widths[base]
                step = -1 if high >= low else 1
                return [f"{base}[{index}]" for index in range(high, low + step, step)]
            return [base]
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    @staticmethod
    def split_concat(inner):
        parts = []
        depth = 0
        current = ""
        for char in inner:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        return parts

    def declare(self, kind, rest):
        match = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", rest, flags=re.S)
        width = None
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            rest = match.group(3)
        for name in rest.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def statement(self, statement):
        if not statement or statement == "endmodule":
            return
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            self.declare(words[0], words[1] if len(words) > 1 else "")
            return
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            for a, b in zip(self.bits(left), self.bits(right)):
                if a and b:
                    self.join(a, b)
            return
        if words[0] == "endmodule":
            return
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            return
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in self.masters:
            fail(f"instance {name} of {master}, which no LEF defines; a flat netlist is expected")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", connections, flags=re.S):
            nets = self.bits(expression)
            lef_pins = self.masters[master]["pins"]
            if pin in lef_pins:
                pins[pin] = nets[0] if nets else None
            else:
                indexes = sorted((int(p[len(pin) + 1:-1]) for p in lef_pins if p.startswith(pin + "[")), reverse=True)
                for index, net in zip(indexes, nets):
                    pins[f"{pin}[{index}]"] = net
        self.instances[name] = (master, pins)

    def join(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.alias[root_a] = root_b

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def port_bits(self, prefix=""):
        result = []
        for name, kind in self.ports.items():
            if name.startswith(prefix):
                result.extend((bit, kind) for bit in self.bits(name))
        return result


# Groups of cells that belong to one place

def group_rules(slices, columns):
    rules = [("west_ports", "ports", r"^req_"), ("east_ports", "ports", r"^res_")]
    rules += [(f"slice_{s}", "hier", rf"^g_slice\[{s}\]{SEP}u_slice{SEP}") for s in range(slices)]
    rules += [(f"column_{c}", "hier", rf"^u_reduce{SEP}g_column\[{c}\]{SEP}") for c in range(columns)]
    rules += [("block_winner", "hier", rf"^u_reduce{SEP}(stage9_|u_stage9_gate{SEP})")]
    rules += [
        ("reduce", "hier", rf"^u_reduce{SEP}"),
        ("root_table", "hier", rf"^u_root_table{SEP}"),
        ("root_encoder", "hier", rf"^u_root_encoder{SEP}"),
        ("writer", "hier", rf"^u_writer{SEP}"),
        ("ring_node", "hier", rf"^u_ring_node{SEP}"),
    ]
    rules += [(f"key_{stage}", "hier", rf"^stage{stage}_key_q") for stage in KEY_STAGES]
    return rules


def cell_area(netlist, name):
    master = netlist.instances[name][0]
    width, height = netlist.masters[master]["size"]
    twin = SCAN_TWIN.match(master)
    if twin and not UNSCANNED.match(name):
        width, height = netlist.masters[f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"]["size"]
    return width * height


def net_ends(netlist):
    """The driving instance of each net, and its loads as (instance, pin)."""
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            net = netlist.find(net)
            direction = netlist.masters[master]["pins"].get(pin, {}).get("dir")
            if direction == "OUTPUT":
                drivers[net] = name
            elif direction == "INPUT":
                loads[net].append((name, pin))
    return drivers, loads


def assign_groups(netlist, rules, macro):
    drivers, loads = net_ends(netlist)

    def sequential(name):
        return bool(SEQUENTIAL.match(netlist.instances[name][0]))

    def outputs(name):
        master, pins = netlist.instances[name]
        return [netlist.find(n) for p, n in pins.items() if n and netlist.masters[master]["pins"][p]["dir"] == "OUTPUT"]

    def data_inputs(name):
        master, pins = netlist.instances[name]
        lef_pins = netlist.masters[master]["pins"]
        return [netlist.find(n) for p, n in pins.items()
                if n and lef_pins[p]["dir"] == "INPUT" and lef_pins[p]["use"] != "CLOCK" and p not in ("CLK", "clk")]

    group = {}
    for label, kind, pattern in rules:
        if kind == "ports":
            for bit, direction in netlist.port_bits():
                if not re.match(pattern, bit):
                    continue
                net = netlist.find(bit)
                if direction == "input":
                    for load, _ in loads[net]:
                        if sequential(load):
                            group.setdefault(load, label)
                        else:
                            for out in outputs(load):
                                for second, _ in loads[out]:
                                    if sequential(second) and not netlist.instances[second][0].startswith(macro):
                                        group.setdefault(second, label)
                elif net in drivers:
                    driver = drivers[net]
                    if sequential(driver):
                        group.setdefault(driver, label)
                    else:
                        for source in data_inputs(driver):
                            if source in drivers and sequential(drivers[source]):
                                group.setdefault(drivers[source], label)
        else:
            expression = re.compile(pattern)
            for name in netlist.instances:
                if name not in group and sequential(name) and expression.match(name):
                    if not netlist.instances[name][0].startswith(macro):
                        group[name] = label

    # Logic that feeds one group alone joins it; logic shared with others stays free
    state = {}
    work = []
    for name in netlist.instances:
        if sequential(name):
            label = group.get(name, "-")
            if netlist.instances[name][0].startswith(macro):
                slice_match = re.match(rf"^g_slice\[(\d+)\]{SEP}", name)
                label = f"slice_{slice_match.group(1)}" if slice_match else "-"
            for net in data_inputs(name):
                if net in drivers and not sequential(drivers[net]):
                    work.append((drivers[net], label))
    for bit, direction in netlist.port_bits():
        net = netlist.find(bit)
        if direction == "output" and net in drivers and not sequential(drivers[net]):
            work.append((drivers[net], "-"))
    while work:
        name, label = work.pop()
        old = state.get(name)
        new = label if old is None or old == label else "*"
        if new == old:
            continue
        state[name] = new
        for net in data_inputs(name):
            if net in drivers and not sequential(drivers[net]):
                work.append((drivers[net], new))
    for name, label in state.items():
        if label not in ("-", "*"):
            group[name] = label
    return group


def select_cone(netlist, start, end):
    """Logic cells between two sets of registers, without the repeater trees after the last gate."""
    drivers, pin_loads = net_ends(netlist)
    loads = {net: [name for name, _ in found] for net, found in pin_loads.items()}

    def logic(name):
        return not SEQUENTIAL.match(netlist.instances[name][0])

    def nets(name, wanted):
        master, pins = netlist.instances[name]
        return [netlist.find(n) for p, n in pins.items()
                if n and netlist.masters[master]["pins"].get(p, {}).get("dir") == wanted]

    starts = [n for n in netlist.instances if not logic(n) and re.match(start, n)]
    ends = [n for n in netlist.instances if not logic(n) and re.match(end, n)]
    forward = set()
    work = [net for name in starts for net in nets(name, "OUTPUT")]
    while work:
        net = work.pop()
        for load in loads.get(net, []):
            if logic(load) and load not in forward:
                forward.add(load)
                work += nets(load, "OUTPUT")
    backward = set()
    work = [netlist.find(pins["D"]) for name in ends for pins in [netlist.instances[name][1]] if pins.get("D")]
    while work:
        net = work.pop()
        driver = drivers.get(net)
        if driver and logic(driver) and driver not in backward:
            backward.add(driver)
            work += nets(driver, "INPUT")
    between = forward & backward

    # A repeater belongs to the select when a gate of the select follows it
    followed = {}

    def feeds_gate(name):
        if name not in followed:
            followed[name] = False
            following = [load for net in nets(name, "OUTPUT") for load in loads.get(net, []) if load in between]
            followed[name] = any(not REPEATER.match(netlist.instances[load][0]) or feeds_gate(load) for load in following)
        return followed[name]

    return sorted(n for n in between if not REPEATER.match(netlist.instances[n][0]) or feeds_gate(n)), starts, ends


# Geometry

def box(x0, y0, x1, y1):
    return [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)]


def cut_box(boxes, hole):
    result = []
    for x0, y0, x1, y1 in boxes:
        hx0, hy0, hx1, hy1 = hole
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            result.append([x0, y0, x1, y1])
            continue
        if hy0 > y0:
            result.append([x0, y0, x1, hy0])
        if hy1 < y1:
            result.append([x0, hy1, x1, y1])
        if hx0 > x0:
            result.append([x0, max(y0, hy0), hx0, min(y1, hy1)])
        if hx1 < x1:
            result.append([hx1, max(y0, hy0), x1, min(y1, hy1)])
    return [b for b in result if b[2] - b[0] > 0.01 and b[3] - b[1] > 0.01]


def grow(area, margin):
    return box(area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(point, area):
    return area[0] <= point[0] <= area[2] and area[1] <= point[1] <= area[3]


def reach(point, targets):
    return min(abs(point[0] - t[0]) + abs(point[1] - t[1]) for t in targets)


def samples(area, step=0.5):
    count_x = max(1, int((area[2] - area[0]) / step))
    count_y = max(1, int((area[3] - area[1]) / step))
    for i in range(count_x + 1):
        for j in range(count_y + 1):
            yield (area[0] + (area[2] - area[0]) * i / count_x, area[1] + (area[3] - area[1]) * j / count_y)


def fill_band(band, targets, along_x):
    """Clusters along a band of rows, each placed so that the band up to it stays in reach."""
    added = []
    if along_x:
        start, end, across = band[0], band[2], (band[1] + band[3]) / 2
        half = (band[3] - band[1]) / 2
    else:
        start, end, across = band[1], band[3], (band[0] + band[2]) / 2
        half = (band[2] - band[0]) / 2
    position = start
    while position <= end:
        edge = [(position, band[1]), (position, band[3])] if along_x else [(band[0], position), (band[2], position)]
        if max(reach(point, targets + added) for point in edge) > SPARE_DESIGN_REACH_UM:
            centre = min(position + SPARE_DESIGN_REACH_UM - half - 0.5, end - 1.0)
            added.append((centre, across) if along_x else (across, centre))
        position += 0.5
    return added


PLACE_PIN = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
# Pins stand on the tracks of their layer, whose pitch is the same on M4 and M5
PIN_TRACK_UM = 0.096


def place_pins_in_order(path, windows, die):
    """The pins of a placement file, each edge's group moved along its edge to the middle
    of the window that the floorplan gives its prefixes."""
    found = []
    for line in open(path):
        match = PLACE_PIN.match(line.strip())
        if match:
            name, layer, x, y, w, h = match.groups()
            found.append({"name": name, "layer": layer, "location": [float(x), float(y)], "size": [float(w), float(h)]})
        elif line.strip() and not line.startswith("#"):
            fail(f"unread line in {path}: {line.strip()}")
    if not found:
        fail(f"no pins in {path}")
    low_x = min(p["location"][0] for p in found)
    high_x = max(p["location"][0] for p in found)
    low_y = min(p["location"][1] for p in found)
    high_y = max(p["location"][1] for p in found)
    for p in found:
        x, y = p["location"]
        edges = [e for e, on in (("left", x == low_x), ("right", x == high_x), ("bottom", y == low_y), ("top", y == high_y)) if on]
        if len(edges) != 1:
            fail(f"pin {p['name']} in {path} is on {len(edges)} edges")
        p["edge"] = edges[0]
    for edge in ("left", "right", "bottom", "top"):
        group = [p for p in found if p["edge"] == edge]
        rules = [w for w in windows if w["edge"] == edge and any(p["name"].startswith(w["prefix"]) for p in group)]
        if not group:
            continue
        if not rules:
            fail(f"no window on the {edge} edge for the pins of {path}")
        axis = 1 if edge in ("left", "right") else 0
        limit = die[3] if axis == 1 else die[2]
        middle = (min(w["begin"] for w in rules) + max(w["end"] for w in rules)) / 2
        along = [p["location"][axis] for p in group]
        shift = round((middle - (min(along) + max(along)) / 2) / PIN_TRACK_UM) * PIN_TRACK_UM
        if min(along) + shift < DIE_MARGIN_UM or max(along) + shift > limit - DIE_MARGIN_UM:
            fail(f"the {edge} edge's pins of {path} do not fit along the die")
        for p in group:
            p["location"][axis] = round(p["location"][axis] + shift, 3)
            half = p["size"][1 - axis] / 2
            if edge == "right":
                p["location"][0] = round(die[2] - half, 3)
            elif edge == "top":
                p["location"][1] = round(die[3] - half, 3)
    return found


def package_entries(path):
    match = re.search(r"localparam\s+int\s+ENTRIES\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        fail(f"no ENTRIES in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/synth/leveret.v")
    parser.add_argument("--package", default="rtl/lpm_pkg.sv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default="build/floorplan")
    parser.add_argument("--utilization", type=float, default=0.48)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--outline", help="frozen outline (JSON with the core's width and height in um)")
    args = parser.parse_args()

    # An outline file may carry its own starting utilization and settings
    frozen = {}
    if args.outline:
        with open(args.outline) as handle:
            frozen = json.load(handle)
    unknown = set(frozen.get("settings", {})) - set(DEFAULTS)
    if unknown:
        fail(f"unknown settings in {args.outline}: {', '.join(sorted(unknown))}")
    setting = dict(DEFAULTS, utilization=args.utilization)
    setting.update(frozen.get("settings", {}))
    target = setting["utilization"]
    region_density = setting["region_density"]

    lef_dir = os.path.join(args.platform, "lef")
    macro = setting["macro"]
    masters = read_cell_lefs(lef_dir, [macro])
    netlist = Netlist(args.netlist, masters)

    # Sizes from the package and the netlist. The outline may fix the number of columns,
    # which must then match the reduction's columns in the RTL.
    entries = package_entries(args.package)
    slices = entries // 3
    columns = setting["columns"] or (3 if slices > 10 else 2)
    column_slices = (slices + columns - 1) // columns
    macros = sorted(n for n, (m, _) in netlist.instances.items() if m == macro)
    if len(macros) != 2 * slices:
        fail(f"{len(macros)} macros in the netlist, but ENTRIES = {entries} asks for {2 * slices}")
    macro_w, macro_h = masters[macro]["size"]
    reduce_columns = {int(c) for c in re.findall(rf"^u_reduce{SEP}g_column\[(\d+)\]{SEP}",
                                                 "\n".join(netlist.instances), re.M)}
    if reduce_columns and reduce_columns != set(range(columns)):
        fail(f"the netlist's reduction has columns {sorted(reduce_columns)}, the floorplan {columns}")

    def column_of(place):
        index = {"first": 0, "middle": columns // 2, "last": columns - 1}.get(place, place)
        if not isinstance(index, int) or not 0 <= index < columns:
            fail(f"no column {place!r} among {columns}")
        return index

    key_columns = {stage: None for stage in KEY_STAGES}
    for stage, place in setting["key_columns"].items():
        if int(stage) not in key_columns:
            fail(f"no key station at stage {stage}")
        key_columns[int(stage)] = column_of(place)
    placed_keys = [c for c in key_columns.values() if c is not None]
    if len(set(placed_keys)) != len(placed_keys):
        fail("two key stations stand above the same column's winner")
    places = setting["block_column"]
    block_columns = [column_of(place) for place in (places if isinstance(places, list) else [places])]
    if len(set(block_columns)) != len(block_columns):
        fail("the block winner names a column twice")
    if setting["macro_drivers"] not in ("leaf", "tree"):
        fail(f"macro clock drivers hang on the leaf or join the tree, not {setting['macro_drivers']!r}")
    for clock in setting["own_clock_trees"]:
        if clock not in ("clk", "ring_clk"):
            fail(f"a tree of its own names {clock!r}, which is neither clk nor ring_clk")
    for clock, levels in setting["clock_trunk_levels"].items():
        if clock not in ("clk", "ring_clk") or not isinstance(levels, int) or levels < 1:
            fail(f"a clock trunk is a clock and its levels from the port, not {clock!r}: {levels!r}")
    if setting["ring_node_at"] not in ("middle", "west"):
        fail(f"the ring node stands in the middle or at the west end of the field, not {setting['ring_node_at']!r}")
    if setting["block_side"] not in ("below", "above"):
        fail(f"the block winner stands below or above its column's winner, not {setting['block_side']!r}")

    cells = {n: cell_area(netlist, n) for n, (m, _) in netlist.instances.items() if m != macro}
    cell_um2 = sum(cells.values())
    macro_um2 = len(macros) * macro_w * macro_h
    scan_flops = sum(1 for n, (m, _) in netlist.instances.items() if SCAN_TWIN.match(m) and not UNSCANNED.match(n))

    # Outline
    core_um2 = (cell_um2 + macro_um2) / target
    core_w = snap(math.sqrt(args.aspect * core_um2), 8 * SITE_UM)
    core_h = snap(core_w / args.aspect, 8 * ROW_UM)

    # After RTL freeze the outline stands as frozen. A netlist whose starting
    # utilization strays more than a point from the target no longer fits it.
    if args.outline:
        if frozen["entries"] != entries:
            fail(f"the frozen outline is for {frozen['entries']} entries, the package has {entries}")
        derived_w, derived_h = core_w, core_h
        core_w, core_h = frozen["core_um"]
        frozen_utilization = (cell_um2 + macro_um2) / (core_w * core_h)
        if abs(frozen_utilization - target) > 0.01:
            fail(f"the netlist fills the frozen core to {100 * frozen_utilization:.1f}%, not {100 * target:.0f}%")
        print(f"floorplan: frozen core {core_w:.3f} x {core_h:.3f} um (the netlist alone gives {derived_w:.3f} x {derived_h:.3f})")
    x0 = y0 = DIE_MARGIN_UM
    x1, y1 = x0 + core_w, y0 + core_h
    die = box(0, 0, x1 + DIE_MARGIN_UM, y1 + DIE_MARGIN_UM)
    core = box(x0, y0, x1, y1)
    utilization = (cell_um2 + macro_um2) / (core_w * core_h)

    # Areas of the groups
    rules = group_rules(slices, columns)
    group = assign_groups(netlist, rules, macro)
    select_cells = []
    if setting["select_region"]:
        select_cells, select_starts, select_ends = select_cone(netlist, SELECT_START, SELECT_END)
        if not select_starts or not select_ends or not select_cells:
            fail(f"the select cone has {len(select_starts)} start registers, {len(select_ends)} end registers "
                 f"and {len(select_cells)} cells")
        for name in select_cells:
            group[name] = SELECT_REGION
    group_um2 = defaultdict(float)
    group_cells = defaultdict(int)
    for name, label in group.items():
        group_um2[label] += cells.get(name, 0.0)
        group_cells[label] += 1
    free_um2 = cell_um2 - sum(group_um2.values())

    # West band: its stations at a stated density over the full core height
    west_um2 = sum(group_um2[label] for label in WEST_GROUPS)
    west_density = setting["west_density"]
    stations_w = snap(west_um2 / (west_density * core_h), 8 * SITE_UM, "up")
    encoder_w = snap(group_um2["root_encoder"] / (west_density * core_h), 8 * SITE_UM, "up")
    root_w = stations_w - encoder_w
    lane_w = setting["lane_um"]
    west_w = stations_w + lane_w
    port_w = 4.32
    port_h = snap(max(16.0, group_um2["west_ports"] / (port_w * setting["port_density"])), 8 * ROW_UM, "up")
    y_mid = y0 + core_h / 2
    writer_w = 8.64
    writer_h = snap(max(2.16, group_um2["writer"] / (writer_w * region_density)), 8 * ROW_UM, "up")
    port_box = box(x0, y_mid - port_h / 2, x0 + port_w, y_mid + port_h / 2)
    writer_box = box(x0 + root_w - writer_w, y1 - writer_h, x0 + root_w, y1)
    root_boxes = cut_box(cut_box([box(x0, y0, x0 + root_w, y1)], port_box), writer_box)
    encoder_box = box(x0 + root_w, y0, x0 + stations_w, y1)

    # Macro field, each column's stack centred between rows to its north and south.
    # Offsets are rounded up to whole sites, so neighbouring columns never overlap.
    right_offset = snap(macro_w + setting["channel_um"], SITE_UM, "up")
    column_w = snap(right_offset + macro_w + MACRO_GAP_UM, SITE_UM, "up")
    field_w = columns * column_w
    field_x = x0 + west_w
    slice_pitch = snap(macro_h + STACK_GRID_UM, STACK_GRID_UM, "up")
    stack_gap = slice_pitch - macro_h
    stack_h = column_slices * slice_pitch - stack_gap
    stack_y = y0 + snap((core_h - stack_h) / 2, STACK_GRID_UM, setting["stack_align"])
    south_h = stack_y - y0
    north_h = y1 - stack_y - stack_h
    if min(south_h, north_h) < ROW_GAP_UM + 4 * ROW_UM:
        fail(f"core height {core_h:.2f} um leaves no rows around {column_slices} slices of {macro_h} um")

    # East band: the rest, for stages 9 to 11
    east_w = core_w - west_w - field_w
    # Stage 10 stands in the east band beside the result flops, or north of them in the
    # result flops' own width where the band is only that wide
    reduce_w = 8.64 if setting["stage10"] == "east_band" else port_w
    east_need = port_w + reduce_w if setting["stage10"] == "east_band" else port_w + ROW_GAP_UM - MACRO_GAP_UM
    if east_w < east_need:
        fail(f"east band of {east_w:.1f} um is too narrow (west {west_w:.1f} um, macros {field_w:.1f} um)")

    slots = {}
    channels = {}
    for s in range(slices):
        column, row = divmod(s, column_slices)
        left_x = round(field_x + column * column_w, 4)
        right_x = round(left_x + right_offset, 4)
        y = round(stack_y + row * slice_pitch, 4)
        slots[s] = {"column": column, "left": [left_x, y], "right": [right_x, y]}
        channels[s] = box(left_x + macro_w + ROW_GAP_UM, y, right_x - ROW_GAP_UM, y + macro_h)
    slice_boxes = {s: [channels[s]] for s in range(slices)}
    column_boxes = {}
    for column in range(columns):
        members = [s for s in range(slices) if slots[s]["column"] == column]
        middle = stack_y + (len(members) * slice_pitch - stack_gap) / 2
        channel = channels[members[0]]
        width = channel[2] - channel[0]
        height = snap(max(2.16, group_um2[f"column_{column}"] / (width * region_density)), 4 * ROW_UM, "up")
        column_boxes[column] = box(channel[0], middle - height / 2, channel[2], middle + height / 2)
        for s in members:
            slice_boxes[s] = cut_box(slice_boxes[s], column_boxes[column])

    # Key stations along the middle of the die: stage 3 in the lane, stages 4 and 5 on top
    # of the winners of the columns that the outline names
    key_boxes = {}
    for stage, column in key_columns.items():
        if column is None:
            left, right, bottom = x0 + stations_w, field_x, None
        else:
            left, _, right, bottom = column_boxes[column]
        # Rows stop short of the first column, so a narrow lane has rows over only part of
        # its width, and the outline may ask for the box to be sized from those rows
        rows_w = right - left
        if column is None and setting["lane_rows_only"]:
            rows_w -= ROW_GAP_UM
        height = snap(max(2.16, group_um2[f"key_{stage}"] / (rows_w * region_density)), 4 * ROW_UM, "up")
        if bottom is None:
            bottom = y_mid - height / 2
        key_boxes[stage] = box(left, bottom, right, bottom + height)
        for s in range(slices):
            slice_boxes[s] = cut_box(slice_boxes[s], key_boxes[stage])

    # The block winner stands next to the winner of a central column, about as far from
    # each of the others, and stage 10 takes the way east. From the east band the first
    # column's winner and the select after it took the whole cycle. In a tall slice the
    # rows below the column winner are the read station's, so it goes above the winner and
    # its key station. With four columns it takes a box in each central channel, because
    # the legalizer pulls every member into its region, the inverter behind a column
    # winner's flop among them, and from a single box two pitches away the first column's
    # flop drove that wire alone.
    block_boxes = []
    for block_column in block_columns:
        left, bottom, right, top = column_boxes[block_column]
        height = snap(max(2.16, group_um2["block_winner"] / (len(block_columns) * (right - left) * region_density)),
                      4 * ROW_UM, "up")
        if setting["block_side"] == "below":
            block_boxes.append(box(left, bottom - height, right, bottom))
        else:
            top = max([top] + [key_boxes[stage][3] for stage, column in key_columns.items() if column == block_column])
            block_boxes.append(box(left, top, right, top + height))
        for s in range(slices):
            slice_boxes[s] = cut_box(slice_boxes[s], block_boxes[-1])

    # North strip over the macro field: the ring node
    ring_y0 = stack_y + stack_h + ROW_GAP_UM
    ring_w = snap(group_um2["ring_node"] / ((y1 - ring_y0) * region_density), 8 * SITE_UM, "up")
    ring_w = min(ring_w, field_w)
    # In a wide field the middle lies too far from the root table, whose entries take the
    # staging fields within one core period, so the node may stand at the field's west end
    # next to the writer instead.
    if setting["ring_node_at"] == "middle":
        field_mid = field_x + field_w / 2
        ring_box = box(field_mid - ring_w / 2, ring_y0, field_mid + ring_w / 2, y1)
    else:
        ring_box = box(field_x, ring_y0, field_x + ring_w, y1)

    # East band: stage 10, then the result flops at the edge
    result_h = snap(max(16.0, group_um2["east_ports"] / (port_w * setting["port_density"])), 8 * ROW_UM, "up")
    result_box = box(x1 - port_w, y_mid - result_h / 2, x1, y_mid + result_h / 2)
    reduce_h = snap(max(8.0, group_um2["reduce"] / (reduce_w * region_density)), 8 * ROW_UM, "up")
    if setting["stage10"] == "east_band":
        reduce_box = box(x1 - port_w - reduce_w, y_mid - reduce_h / 2, x1 - port_w, y_mid + reduce_h / 2)
    else:
        reduce_box = box(x1 - port_w, result_box[3], x1, result_box[3] + reduce_h)

    regions = {"west_ports": [port_box], "east_ports": [result_box], "root_table": root_boxes,
               "root_encoder": [encoder_box], "writer": [writer_box], "ring_node": [ring_box],
               "reduce": [reduce_box]}
    for s in range(slices):
        regions[f"slice_{s}"] = slice_boxes[s]
    for column in range(columns):
        regions[f"column_{column}"] = [column_boxes[column]]
    for stage in KEY_STAGES:
        regions[f"key_{stage}"] = [key_boxes[stage]]
    regions["block_winner"] = block_boxes

    # The row index's final select keeps rows of its own in the lane, half north and half
    # south of the stage 3 key station along the encoder strip. Unbounded, the timing-driven
    # placement pulled it onto the first column's macros and then out to the rows at both
    # ends of the stack, which doubled its wire (run r31).
    if setting["select_region"]:
        if key_columns[3] is not None:
            fail("the select region stands beside the stage 3 key station, which must then stand in the lane")
        left, bottom, right, top = key_boxes[3]
        rows_w = right - left - (ROW_GAP_UM if setting["lane_rows_only"] else 0.0)
        height = snap(group_um2[SELECT_REGION] / (2 * rows_w * region_density), 4 * ROW_UM, "up")
        regions[SELECT_REGION] = [box(left, bottom - height, right, bottom), box(left, top, right, top + height)]

    # Regions that take in the signal buffers whose loads all stand in them
    for label in setting["load_regions"]:
        if label not in regions:
            fail(f"no region {label} for load_regions")

    # Spare clusters. Stations of the bus plan keep their rows: the station regions and, in
    # each channel, the rows beside the macros' read data and address pins.
    macro_pins = masters[macro]["pins"]
    read_top = max(p["y"][1] for n, p in macro_pins.items() if n.startswith("rd_out"))
    address_bottom = min(p["y"][0] for n, p in macro_pins.items() if n.startswith(("addr_in", "we_in", "ce_in")))
    keep_out = [grow(station, STATION_MARGIN_UM)
                for label in ["west_ports", "east_ports", "reduce", "block_winner"]
                + [f"column_{c}" for c in range(columns)] + [f"key_{stage}" for stage in KEY_STAGES]
                + ([SELECT_REGION] if setting["select_region"] else [])
                for station in regions[label]]
    for s in range(slices):
        channel = channels[s]
        keep_out.append(box(channel[0], channel[1], channel[2], channel[1] + read_top + PIN_ROWS_MARGIN_UM))
        keep_out.append(box(channel[0], channel[1] + address_bottom - PIN_ROWS_MARGIN_UM, channel[2], channel[3]))

    clusters = []

    def add_cluster(region, serves, point, domain="clk"):
        clusters.append({"name": f"c{len(clusters):02d}", "region": region, "serves": serves,
                         "domain": domain, "target": [round(point[0], 3), round(point[1], 3)]})

    # Below a station, clear of its margin, with room for a cluster four rows high
    def below(label):
        b = regions[label][0]
        return ((b[0] + b[2]) / 2, b[1] - STATION_MARGIN_UM - 2 * ROW_UM)

    # Root table and encoder strip: a lattice over the band, as many columns wide in the
    # table as the outline asks and as many rows high, one column in the strip that also
    # reaches across the lane
    lattice_columns, lattice_rows = setting["spare_lattice"]
    lattice_y = [y0 + core_h * (2 * k + 1) / (2 * lattice_rows) for k in range(lattice_rows)]
    for x in [x0 + root_w * (2 * j + 1) / (2 * lattice_columns) for j in range(lattice_columns)]:
        for y in lattice_y:
            add_cluster("root_table", "root table", (x, y))
    for y in lattice_y:
        add_cluster("root_encoder", "root encoder and lane", (x0 + root_w + encoder_w / 2, y))
    add_cluster("root_table", "request port", below("west_ports"))
    add_cluster("root_table", "writer", ((writer_box[0] + writer_box[2]) / 2, writer_box[1] - 2 * ROW_UM))

    def footprint(point):
        return box(point[0] - 1.5, point[1] - 2 * ROW_UM, point[0] + 1.5, point[1] + 2 * ROW_UM)

    # Slices: the free rows between the read station and the row index registers. Where a
    # station takes the middle of them, the cluster moves to the middle of the longest run of
    # rows that the stations leave.
    free_middle = (read_top + address_bottom) / 2
    slice_cluster_y = {}
    for s in range(slices):
        channel = channels[s]
        x = (channel[0] + channel[2]) / 2
        y = channel[1] + free_middle
        if any(overlap(footprint((x, y)), b) for b in keep_out):
            low, high = channel[1] + read_top + PIN_ROWS_MARGIN_UM, channel[1] + address_bottom - PIN_ROWS_MARGIN_UM
            taken = sorted((max(low, b[1]), min(high, b[3])) for b in keep_out
                           if b[0] < channel[2] and channel[0] < b[2] and b[1] < high and low < b[3])
            runs, start = [], low
            for bottom, top in taken:
                runs.append((bottom - start, start, bottom))
                start = max(start, top)
            runs.append((high - start, start, high))
            _, bottom, top = max(runs)
            y = (bottom + top) / 2
        slice_cluster_y[s] = y
        add_cluster(f"slice_{s}", f"slice {s}", (x, y))
    # A tall macro leaves the free rows of two stacked slices too far apart, and those of
    # the lowest slice too far above its read station, so the rows just below each slice's
    # channel get a cluster of their own, clear of the pin rows on both sides
    if setting["slice_gap_clusters"]:
        for s in range(slices):
            channel = channels[s]
            add_cluster(f"slice_{s}", f"rows below slice {s}", ((channel[0] + channel[2]) / 2, channel[1] - stack_gap / 2))
    # The clusters of the slices around a column winner serve it. The block winner keeps a
    # cluster of its own below it, and above the column winner the cluster of its slice
    # serves it.
    if setting["block_side"] == "below":
        add_cluster("block_winner", "block winner", below("block_winner"))
    if setting["stage10"] == "east_band":
        add_cluster("reduce", "reduction", below("reduce"))
    else:
        add_cluster("reduce", "reduction", ((reduce_box[0] + reduce_box[2]) / 2, reduce_box[3] + STATION_MARGIN_UM + 2 * ROW_UM))
    add_cluster("east_ports", "result port", below("east_ports"))

    # Rows outside the stations: the field's rows south and north of the stacks carry the
    # repeaters of long nets and port buffers, the east band's rows the reduction's way east
    field_end = field_x + field_w
    bands = [("field_south", "rows south of the stacks", box(field_x, y0, field_end, stack_y - ROW_GAP_UM), True),
             ("field_north", "rows north of the stacks", box(field_x, stack_y + stack_h + ROW_GAP_UM, field_end, y1), True),
             ("east_band", "east band rows", box(field_end, y0, x1, y1), False)]
    for label, serves, band, along_x in bands:
        for point in fill_band(band, [c["target"] for c in clusters], along_x):
            add_cluster(label, serves, point)
    add_cluster("ring_node", "ring node", ((ring_box[0] + ring_box[2]) / 2, (ring_box[1] + ring_box[3]) / 2), "ring_clk")

    # Ring-domain clusters for the row staging: in the slices at the middle of each column,
    # eight rows above the slice's own cluster in the free rows
    per_column = setting["ring_clusters_per_column"]
    for column in range(columns if per_column else 0):
        members = [s for s in range(slices) if slots[s]["column"] == column]
        first = len(members) // 2 - per_column // 2
        for s in members[first:first + per_column]:
            channel = channels[s]
            add_cluster(f"slice_{s}", f"ring staging of column {column}",
                        ((channel[0] + channel[2]) / 2, slice_cluster_y[s] + 8 * ROW_UM), "ring_clk")

    # The ring-to-core crossings end at the writer, so their repeaters and the acknowledge's
    # inverter stand there, over 60 um from the ring node. One ring-domain cluster in the
    # encoder strip beside the writer serves them.
    if setting["ring_cluster_at_writer"]:
        add_cluster("root_encoder", "ring crossings at the writer",
                    (x0 + root_w + encoder_w / 2, writer_box[1] - 12 * ROW_UM), "ring_clk")

    # Every row of the core must lie within the designed reach of a core cluster
    core_targets = [c["target"] for c in clusters if c["domain"] == "clk"]
    row_areas = [box(x0, y0, field_x, y1), box(field_end, y0, x1, y1)] + [b for _, _, b, _ in bands]
    row_areas += [box(channels[s][0], y0, channels[s][2], y1) for s in range(slices)]
    far = max((reach(point, core_targets), point) for area in row_areas for point in samples(area))
    if far[0] > SPARE_DESIGN_REACH_UM:
        fail(f"no spare cluster within {SPARE_DESIGN_REACH_UM} um of ({far[1][0]:.1f}, {far[1][1]:.1f})")

    # Where the outline asks for a ring reach, every channel row and the ring node's rows
    # must lie within its designed reach of a ring-domain cluster
    ring_far = None
    if setting["ring_reach_um"]:
        ring_targets = [c["target"] for c in clusters if c["domain"] == "ring_clk"]
        ring_areas = [ring_box] + [channels[s] for s in range(slices)]
        if setting["ring_cluster_at_writer"]:
            ring_areas.append(writer_box)
        ring_far = max((reach(point, ring_targets), point) for area in ring_areas for point in samples(area))
        if ring_far[0] > setting["ring_design_reach_um"]:
            fail(f"no ring-domain cluster within {setting['ring_design_reach_um']} um of "
                 f"({ring_far[1][0]:.1f}, {ring_far[1][1]:.1f})")
    for c in clusters:
        if any(overlap(footprint(c["target"]), b) for b in keep_out):
            fail(f"spare cluster {c['name']} ({c['serves']}) stands in a station's rows")
    spare_um2 = len(clusters) * sum(masters[f"{m}_ASAP7_75t_R"]["size"][0] * masters[f"{m}_ASAP7_75t_R"]["size"][1]
                                    for _, m in SPARE_MIX)

    # M5 strap pairs over each macro. The grid drops a pair inside the halo of the macro
    # that stands back to back with it in the next column, so the worst macro counts.
    strap_pitch = setting["macro_strap_pitch_um"] or MACRO_STRAP_PITCH_UM
    starts = [strap_pitch / 2 + k * strap_pitch for k in range(int(macro_w / strap_pitch) + 1)]
    starts = [x for x in starts if x + MACRO_STRAP_PAIR_UM <= macro_w]
    halo_over = max(0.0, ROW_GAP_UM - (column_w - right_offset - macro_w)) if columns > 1 else 0.0
    macro_straps = min(sum(1 for x in starts if x >= halo_over),
                       sum(1 for x in starts if x + MACRO_STRAP_PAIR_UM <= macro_w - halo_over))
    if macro_straps < 2:
        fail(f"M5 straps at a pitch of {strap_pitch} um leave {macro_straps} pair over a macro {macro_w} um wide")

    # Channel density and its limit
    channel_um2 = (channels[0][2] - channels[0][0]) * macro_h
    slice_density = max(group_um2[f"slice_{s}"] for s in range(slices)) / channel_um2
    channel_limit = round(min(setting["channel_cap"], slice_density + setting["channel_allowance"]), 3)

    # Pin edges
    south_x0, south_x1 = x0 + root_w / 2, field_x
    pins = [
        {"prefix": "req_", "edge": "left", "begin": port_box[1], "end": port_box[3]},
        {"prefix": "res_", "edge": "right", "begin": result_box[1], "end": result_box[3]},
        {"prefix": "ring_", "edge": "top", "begin": max(x0, ring_box[0] - 20), "end": min(x1, ring_box[2] + 20)},
        {"prefix": "clk", "edge": "bottom", "begin": south_x0, "end": south_x1},
        {"prefix": "rst_n", "edge": "bottom", "begin": south_x0, "end": south_x1},
        {"prefix": "scan_", "edge": "bottom", "begin": south_x0, "end": south_x1},
    ]

    # Where the outline names a pin order, each edge keeps that order and spacing, moved
    # along the edge to the middle of its window here
    pin_places = []
    if setting["pin_order"]:
        pin_places = place_pins_in_order(setting["pin_order"], pins, die)
        for pin in pins:
            along = [p["location"][1] if pin["edge"] in ("left", "right") else p["location"][0]
                     for p in pin_places if p["edge"] == pin["edge"]]
            pin["begin"], pin["end"] = round(min(along) - 0.05, 3), round(max(along) + 0.05, 3)
    named = [b for b, _ in netlist.port_bits()]
    for bit in named:
        if not any(bit.startswith(p["prefix"]) for p in pins):
            fail(f"port {bit} has no edge")

    os.makedirs(args.out, exist_ok=True)
    source = os.path.relpath(args.netlist)

    # Make settings
    with open(os.path.join(args.out, "floorplan.mk"), "w") as mk:
        mk.write(f"# Written by floorplan/floorplan.py from {source}\n")
        mk.write(f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n")
        mk.write(f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")
        mk.write(f"export MACRO_ROWS_HALO_X = {ROW_GAP_UM}\n")
        mk.write(f"export MACRO_ROWS_HALO_Y = {ROW_GAP_UM}\n")
        if setting["keep_port_buffers"]:
            mk.write("export LEVERET_KEEP_PORT_BUFFERS = 1\n")
        if setting["place_density"] is not None:
            mk.write(f"export LEVERET_PLACE_DENSITY = {setting['place_density']}\n")
        if setting["macro_strap_pitch_um"] is not None:
            mk.write(f"export LEVERET_MACRO_STRAP_PITCH = {setting['macro_strap_pitch_um']}\n")
        if setting["setup_margin_ps"] is not None:
            mk.write(f"export LEVERET_SETUP_MARGIN = {setting['setup_margin_ps']}\n")
        if setting["select_region"]:
            mk.write(f"export LEVERET_SELECT_CONE = {os.path.abspath(os.path.join(args.out, 'select_cone.tcl'))}\n")
        if setting["load_regions"]:
            mk.write(f"export LEVERET_LOAD_REGIONS = {' '.join(setting['load_regions'])}\n")
        if setting["clock_tree_style"]:
            mk.write(f"export LEVERET_CLOCK_TREE_STYLE = {setting['clock_tree_style']}\n")
        if setting["reduction_margin_ps"] is not None:
            mk.write(f"export LEVERET_REDUCTION_MARGIN = {setting['reduction_margin_ps']}\n")
        if setting["route_hold_margin_ps"] is not None:
            mk.write(f"export LEVERET_ROUTE_HOLD_MARGIN = {setting['route_hold_margin_ps']}\n")
        if setting["own_clock_trees"]:
            mk.write(f"export LEVERET_OWN_CLOCK_TREES = {' '.join(setting['own_clock_trees'])}\n")
        if setting["clock_trunk_levels"]:
            trunks = " ".join(f"{clock} {levels}" for clock, levels in sorted(setting["clock_trunk_levels"].items()))
            mk.write(f"export LEVERET_CLOCK_TRUNK_LEVELS = {trunks}\n")
        if setting["row_index_margin_ps"] is not None:
            mk.write(f"export LEVERET_ROW_INDEX_MARGIN = {setting['row_index_margin_ps']}\n")
        if setting["macro_drivers"] != "leaf":
            mk.write(f"export LEVERET_MACRO_DRIVERS = {setting['macro_drivers']}\n")
        if pin_places:
            mk.write(f"export LEVERET_PIN_PLACES = {os.path.abspath(os.path.join(args.out, 'pin_places.tcl'))}\n")

    # Tcl for the floorplan hook
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as tcl:
        tcl.write(f"# Written by floorplan/floorplan.py from {source}\n\n")
        tcl.write(f"# Slices in {columns} columns of {column_slices}: left x, right x, y\n")
        tcl.write("place_slice_macros {\n")
        for s in range(slices):
            slot = slots[s]
            tcl.write(f"  {s} {{{slot['left'][0]} {slot['right'][0]} {slot['left'][1]}}}\n")
        tcl.write("}\n")
        tcl.write(f"set_macro_halos {ROW_GAP_UM}\n\n")
        tcl.write("# Members: port flops, units by hierarchy, then the logic that feeds one place alone\n")
        for label, kind, pattern in rules:
            command = "claim_port_flops" if kind == "ports" else "claim_hierarchy"
            tcl.write(f"{command} {label} {{{pattern}}}\n")
        if setting["select_region"]:
            tcl.write(f"claim_select_cone {SELECT_REGION} {{{SELECT_START}}} {{{SELECT_END}}}\n")
        tcl.write("claim_cones\n\n")
        tcl.write("# Regions\n")
        for label, boxes in regions.items():
            text = " ".join("{" + " ".join(f"{v:.3f}" for v in b) + "}" for b in boxes)
            tcl.write(f"make_region {label} {{{text}}}\n")

    with open(os.path.join(args.out, "spares.tcl"), "w") as tcl:
        tcl.write(f"# Written by floorplan/floorplan.py from {source}\n\n")
        tcl.write("# Cells of a cluster: name and master\n")
        tcl.write("set spare_mix {\n")
        for kind, master in SPARE_MIX:
            tcl.write(f"  {kind} {master}_ASAP7_75t_R\n")
        tcl.write("}\n\n# Clusters: name, clock, target centre in um\n")
        tcl.write("set spare_clusters {\n")
        for c in clusters:
            tcl.write(f"  {{{c['name']} {c['domain']} {c['target'][0]:.3f} {c['target'][1]:.3f}}}\n")
        tcl.write("}\n\n# Rows of the bus plan's stations\n")
        tcl.write("set spare_keep_out {\n")
        for b in keep_out:
            tcl.write("  {" + " ".join(f"{v:.3f}" for v in b) + "}\n")
        tcl.write("}\n")

    with open(os.path.join(args.out, "pins.tcl"), "w") as tcl:
        tcl.write(f"# Written by floorplan/floorplan.py from {source}\n")
        for pin in pins:
            tcl.write(f"set_io_pin_constraint -pin_names [ports_with_prefix {pin['prefix']}] "
                      f"-region {pin['edge']}:{pin['begin']:.2f}-{pin['end']:.2f}\n")

    if setting["select_region"]:
        with open(os.path.join(args.out, "select_cone.tcl"), "w") as tcl:
            tcl.write("# Written by floorplan/floorplan.py: the select cone's region and its registers\n")
            tcl.write(f"set select_region {SELECT_REGION}\n")
            tcl.write(f"set select_start {{{SELECT_START}}}\n")
            tcl.write(f"set select_end {{{SELECT_END}}}\n")

    if pin_places:
        with open(os.path.join(args.out, "pin_places.tcl"), "w") as tcl:
            tcl.write(f"# Written by floorplan/floorplan.py from {setting['pin_order']}: {len(pin_places)} signal pins "
                      f"in its order along each edge\n")
            for p in sorted(pin_places, key=lambda p: p["name"]):
                tcl.write(f"place_pin -pin_name {{{p['name']}}} -layer {p['layer']} "
                          f"-location {{{p['location'][0]:g} {p['location'][1]:g}}} -pin_size {{{p['size'][0]:g} {p['size'][1]:g}}}\n")

    # Figures for the placement check and the documents
    figures = {
        "netlist": source,
        "entries": entries,
        "slices": slices,
        "columns": columns,
        "column_slices": column_slices,
        "cell_um2": round(cell_um2, 1),
        "macro_um2": round(macro_um2, 1),
        "scan_flops": scan_flops,
        "utilization": round(utilization, 4),
        "utilization_target": target,
        "die": die,
        "core": core,
        "row_gap_um": ROW_GAP_UM,
        "channel_um": round(right_offset - macro_w, 3),
        "slice_pitch_um": round(slice_pitch, 3),
        "column_pitch_um": round(column_w, 3),
        "bands_um": {"west": west_w, "macros": round(field_w, 3), "east": round(east_w, 3)},
        "west_band": {"station_um2": round(west_um2, 1), "density": west_density,
                      "root_table_um": round(root_w, 3), "encoder_um": encoder_w, "lane_um": lane_w},
        "field_rows_um": {"south": round(south_h, 3), "north": round(north_h, 3)},
        "macros": {str(s): slots[s] for s in slots},
        "channels": {str(s): channels[s] for s in channels},
        "channel_density_estimate": round(slice_density, 3),
        "channel_density_limit": channel_limit,
        "regions": regions,
        "group_um2": {k: round(v, 1) for k, v in sorted(group_um2.items())},
        "group_cells": dict(sorted(group_cells.items())),
        "free_um2": round(free_um2, 1),
        "pins": pins,
        "spares": {
            "prefix": "spare_",
            "reach_um": SPARE_REACH_UM,
            "design_reach_um": SPARE_DESIGN_REACH_UM,
            "area_share": list(SPARE_AREA_SHARE),
            "cells": [{"kind": kind, "master": f"{master}_ASAP7_75t_R"} for kind, master in SPARE_MIX],
            "clusters": clusters,
            "keep_out": keep_out,
            "area_um2": round(spare_um2, 2),
        },
    }
    if setting["ring_reach_um"]:
        figures["spares"]["ring_reach_um"] = setting["ring_reach_um"]
        figures["spares"]["ring_design_reach_um"] = setting["ring_design_reach_um"]
    if setting["select_region"]:
        figures["select_cone"] = {"region": SELECT_REGION, "start": SELECT_START, "end": SELECT_END,
                                  "cells": len(select_cells), "um2": round(group_um2[SELECT_REGION], 1)}
    if setting["load_regions"]:
        figures["load_regions"] = setting["load_regions"]
    if setting["macro_drivers"] != "leaf":
        figures["macro_drivers"] = setting["macro_drivers"]
    if pin_places:
        figures["pin_order"] = setting["pin_order"]
        figures["pin_places"] = pin_places
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(figures, out, indent=1)

    print(f"floorplan: {len(netlist.instances)} instances, cells {cell_um2:.0f} um2 with {scan_flops} scan flops, "
          f"macros {macro_um2:.0f} um2")
    print(f"floorplan: core {core_w:.2f} x {core_h:.2f} um at {100 * utilization:.1f}% "
          f"(west {west_w:.1f}, macros {field_w:.1f}, east {east_w:.1f})")
    print(f"floorplan: west band {west_um2:.0f} um2 at {100 * west_density:.0f}% over {core_h:.2f} um "
          f"and a lane of {lane_w} um, rows {south_h:.2f} um south and {north_h:.2f} um north of the slices")
    print(f"floorplan: channel density {100 * slice_density:.0f}%, limit {100 * channel_limit:.0f}%")
    print(f"floorplan: {macro_straps} M5 strap pairs at least over each macro at a pitch of {strap_pitch} um")
    print(f"floorplan: {len(clusters)} spare clusters of {len(SPARE_MIX)} cells, {spare_um2:.1f} um2 "
          f"({100 * spare_um2 / cell_um2:.2f}% of the netlist's cells), farthest row {far[0]:.1f} um from a core cluster")
    for label in sorted(group_um2):
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in regions[label])
        print(f"floorplan:   {label:14s} {group_cells[label]:6d} cells {group_um2[label]:8.1f} um2 "
              f"in {area:8.1f} um2 ({100 * group_um2[label] / area:.0f}%)")
    print(f"floorplan:   {'free':14s} {free_um2:8.1f} um2")


if __name__ == "__main__":
    main()
