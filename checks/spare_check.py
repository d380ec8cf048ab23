#!/usr/bin/env python3
"""Checks the spare-cell clusters of a placed or routed DEF against the floorplan."""

import argparse
import glob
import json
import os
import re
import sys
import time

PORT = "PIN"
RING_CHAIN = 7
LISTED = 25
HALF_DBU_UM = 0.0006
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
USE = re.compile(r"\+\s*USE\s+(\w+)")
PORT_NET = re.compile(r"\+\s*NET\s+(\S+)")
PORT_DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Kit views

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters.setdefault(name, {"class": "", "size": (0.0, 0.0), "pins": {}})
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = ["INOUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def read_kit(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    cells = [path for path in paths if "_tech_" not in os.path.basename(path)]
    if not cells:
        raise InputError("no cell LEF in %s" % lef_dir)
    masters = {}
    for path in cells:
        read_lef(path, masters)
    return masters


# Layout

def section(text, keyword):
    start = re.search(r"^\s*%s\s+(\d+)\s*;" % keyword, text, re.M)
    if start is None:
        raise InputError("the DEF has no %s section" % keyword)
    end = re.compile(r"^\s*END\s+%s\b" % keyword, re.M).search(text, start.end())
    if end is None:
        raise InputError("the %s section of the DEF has no end" % keyword)
    statements = []
    for piece in text[start.end():end.start()].split(";"):
        piece = piece.strip()
        if not piece:
            continue
        if not piece.startswith("-"):
            raise InputError("cannot read %s statement %r" % (keyword, piece[:80]))
        statements.append(piece)
    if len(statements) != int(start.group(1)):
        raise InputError("%s declares %s items, %d read" % (keyword, start.group(1), len(statements)))
    return statements


def net_head(keyword, statement):
    head = statement.split("+", 1)[0]
    words = head.split(None, 2)
    if len(words) < 2:
        raise InputError("cannot read %s statement %r" % (keyword, statement[:80]))
    rest = CONNECTION.sub(" ", words[2]) if len(words) > 2 else ""
    if rest.strip():
        raise InputError("cannot read connections of %s %s near %r" % (keyword, words[1], rest.strip()[:40]))
    return unescape(words[1]), CONNECTION.findall(words[2]) if len(words) > 2 else []


class Layout:
    def __init__(self, path, masters):
        if not os.path.exists(path):
            raise InputError("no such DEF: %s" % path)
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if units is None:
            raise InputError("the DEF has no UNITS line")
        self.units = int(units.group(1))
        self.masters = masters

        self.components = {}
        for statement in section(text, "COMPONENTS"):
            words = statement.split(None, 3)
            if len(words) < 3:
                raise InputError("cannot read component %r" % statement[:80])
            master = words[2]
            if master not in masters:
                raise InputError("master %s of %s is in no LEF of the kit" % (master, words[1]))
            place = PLACEMENT.search(statement)
            if place is None or place.group(2) is None:
                status, x, y, orient = (place.group(1) if place else "NONE"), None, None, None
            else:
                status = place.group(1)
                x = int(place.group(2)) / self.units
                y = int(place.group(3)) / self.units
                orient = place.group(4)
            self.components[unescape(words[1])] = (master, x, y, orient, status)

        self.ports = {}
        self.port_net = {}
        for statement in section(text, "PINS"):
            name = unescape(statement.split()[1])
            use = USE.search(statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = PORT_DIRECTION.search(statement)
            net = PORT_NET.search(statement)
            if direction is None or net is None:
                raise InputError("port %s has no direction or net" % name)
            self.ports[name] = direction.group(1)
            self.port_net[name] = unescape(net.group(1))

        self.special = {}
        self.special_nets = set()
        for statement in section(text, "SPECIALNETS"):
            name, connections = net_head("SPECIALNETS", statement)
            self.special_nets.add(name)
            for instance, pin in connections:
                if instance == "*" or instance == PORT:
                    continue
                self.special[(unescape(instance), pin)] = name

        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        self.use = {}
        for statement in section(text, "NETS"):
            name, connections = net_head("NETS", statement)
            use = USE.search(statement)
            self.use[name] = use.group(1) if use else "SIGNAL"
            drivers = []
            loads = []
            for instance, pin in connections:
                if instance == PORT:
                    pin = unescape(pin)
                    if pin not in self.ports:
                        raise InputError("net %s names unknown port %s" % (name, pin))
                    (drivers if self.ports[pin] == "INPUT" else loads).append((PORT, pin))
                    continue
                instance = unescape(instance)
                component = self.components.get(instance)
                if component is None:
                    raise InputError("net %s names unknown instance %s" % (name, instance))
                view = masters[component[0]]["pins"].get(pin)
                if view is None:
                    raise InputError("net %s names pin %s that %s lacks" % (name, pin, component[0]))
                self.net_of[(instance, pin)] = name
                (drivers if view[0] == "OUTPUT" else loads).append((instance, pin))
            if len(drivers) > 1:
                raise InputError("net %s has %d drivers" % (name, len(drivers)))
            self.drivers[name] = drivers[0] if drivers else None
            self.loads[name] = loads

    def master(self, instance):
        return self.components[instance][0]

    def pins(self, instance, direction):
        view = self.masters[self.master(instance)]["pins"]
        return [pin for pin, (pin_direction, use) in view.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]

    def size(self, instance):
        width, height = self.masters[self.master(instance)]["size"]
        if self.components[instance][3] in ("E", "W", "FE", "FW"):
            return height, width
        return width, height

    def area(self, instance):
        width, height = self.masters[self.master(instance)]["size"]
        return width * height


# Cell kinds by master

def kind_of(master, view):
    if view["class"].startswith("BLOCK"):
        return "macro"
    if master.startswith(("FILLER", "DECAP", "FILL")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if master.startswith("ICG"):
        return "icg"
    if any(use == "CLOCK" and direction == "INPUT" for direction, use in view["pins"].values()):
        return "register"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "gate"


def clock_pin(layout, instance):
    view = layout.masters[layout.master(instance)]["pins"]
    return next((pin for pin, (direction, use) in view.items() if use == "CLOCK" and direction == "INPUT"), None)


def is_port(end):
    return end is not None and end[0] == PORT


# Checks

class Check:
    def __init__(self, layout, plan, stage, eco=None):
        self.layout = layout
        self.plan = plan
        self.stage = stage
        self.eco = eco
        self.used = eco["spares"] if eco else {}
        self.misses = []
        self.notes = []
        self.kinds = {name: kind_of(name, view) for name, view in layout.masters.items()}

    def miss(self, item, message):
        self.misses.append((item, message))

    def reach_miss(self, message):
        (self.notes if self.eco else self.misses).append((5, message))

    def kind(self, instance):
        return self.kinds[self.layout.master(instance)]

    def input_net(self, instance):
        inputs = self.layout.pins(instance, "INPUT")
        return self.layout.net_of.get((instance, inputs[0])) if len(inputs) == 1 else None

    def output_nets(self, instance):
        nets = [self.layout.net_of.get((instance, pin)) for pin in self.layout.pins(instance, "OUTPUT")]
        return [net for net in nets if net is not None]

    def clock_path(self, net, through_icg):
        """Drivers back from a clock net to a port, and the port (None when the trace stops)."""
        path = []
        for _ in range(256):
            if net is None:
                return path, None
            driver = self.layout.drivers.get(net)
            if driver is None:
                return path, None
            if is_port(driver):
                return path, driver[1]
            instance = driver[0]
            kind = self.kind(instance)
            path.append(instance)
            if kind in ("buffer", "inverter"):
                net = self.input_net(instance)
            elif kind == "icg" and through_icg:
                net = self.layout.net_of.get((instance, clock_pin(self.layout, instance)))
            else:
                return path, None
        return path, None

    # Clusters

    def read_clusters(self):
        spares = self.plan["spares"]
        self.prefix = spares["prefix"]
        self.mix = [(cell["kind"], cell["master"]) for cell in spares["cells"]]
        self.clusters = spares["clusters"]
        self.expected = {}
        for cluster in self.clusters:
            for kind, master in self.mix:
                self.expected["%s%s_%s" % (self.prefix, cluster["name"], kind)] = (cluster, kind, master)
        self.spares = {name for name in self.layout.components if name.startswith(self.prefix)}
        self.roles = {}
        for kind, master in self.mix:
            if master not in self.kinds:
                raise InputError("spare master %s is in no LEF of the kit" % master)
            role = self.kinds[master]
            self.roles[kind] = {"register": "flop", "tie": "tie"}.get(role, "gate")

    def item_clusters(self):
        self.complete = {}
        for cluster in self.clusters:
            good = True
            for kind, master in self.mix:
                name = "%s%s_%s" % (self.prefix, cluster["name"], kind)
                if name not in self.layout.components:
                    self.miss(1, "cluster %s lacks %s (%s)" % (cluster["name"], name, master))
                    good = False
                elif self.layout.master(name) != master:
                    self.miss(1, "%s is %s, the floorplan lists %s" % (name, self.layout.master(name), master))
                    good = False
            used = sorted(name for name in self.used if self.used[name][0] == cluster["name"])
            if used:
                self.notes.append((1, "cluster %s is incomplete, it uses %s" % (cluster["name"], ", ".join(used))))
            self.complete[cluster["name"]] = good and not used
        for name in sorted(self.spares - set(self.expected)):
            self.miss(1, "%s is no cell of any listed cluster" % name)

    def members(self, role=None):
        for name, (cluster, kind, master) in self.expected.items():
            if name in self.layout.components and (role is None or self.roles[kind] == role):
                yield name, cluster, kind

    def unused(self, role):
        return [member for member in self.members(role) if member[0] not in self.used]

    def tie_cluster(self, net):
        """The cluster whose tie cell drives a net, or None."""
        driver = self.layout.drivers.get(net)
        if driver is None or is_port(driver):
            return None
        entry = self.expected.get(driver[0])
        if entry is None or self.roles[entry[1]] != "tie":
            return None
        return entry[0]["name"]

    def tied_input(self, item, name, cluster, pin):
        special = self.layout.special.get((name, pin))
        net = self.layout.net_of.get((name, pin))
        if special is not None:
            self.miss(item, "%s/%s is on supply net %s" % (name, pin, special))
        elif net is None:
            self.miss(item, "%s/%s is unconnected" % (name, pin))
        elif net in self.layout.special_nets:
            self.miss(item, "%s/%s is on supply net %s" % (name, pin, net))
        else:
            owner = self.tie_cluster(net)
            if owner is None:
                self.miss(item, "%s/%s is on net %s, which no tie cell drives" % (name, pin, net))
            elif owner != cluster["name"]:
                self.miss(item, "%s/%s is on net %s, a tie of cluster %s" % (name, pin, net, owner))

    def item_gate_inputs(self):
        for name, cluster, kind in self.unused("gate"):
            for pin in self.layout.pins(name, "INPUT"):
                self.tied_input(2, name, cluster, pin)

    def trace_chains(self):
        def next_links(net):
            found = []
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for instance, pin in self.layout.loads.get(current, []):
                    if instance == PORT:
                        if pin.startswith("scan_out"):
                            found.append((PORT, pin))
                    elif self.kind(instance) == "register" and pin == "SI":
                        found.append((instance, pin))
                    elif self.kind(instance) in ("buffer", "inverter"):
                        stack.extend(self.output_nets(instance))
            return found

        self.chain_of = {}
        self.chain_sizes = {}
        self.next_links = next_links
        ports = sorted((name for name in self.layout.ports if re.match(r"scan_in\[\d+\]$", name)),
                       key=lambda name: int(name[8:-1]))
        if not ports:
            raise InputError("the DEF has no scan_in ports")
        for port in ports:
            index = int(port[8:-1])
            net = self.layout.port_net[port]
            flops = []
            while True:
                found = next_links(net)
                if len(found) != 1:
                    where = flops[-1] if flops else port
                    if found:
                        self.miss(3, "scan chain %d forks after %s to %s" % (
                            index, where, ", ".join(sorted(item[0] if item[0] != PORT else item[1] for item in found))))
                    else:
                        self.miss(3, "scan chain %d is cut after %s (%d flops)" % (index, where, len(flops)))
                    break
                instance, pin = found[0]
                if instance == PORT:
                    if pin != "scan_out[%d]" % index:
                        self.miss(3, "scan chain %d ends at %s" % (index, pin))
                    break
                if instance in self.chain_of:
                    self.miss(3, "scan chain %d loops back to %s" % (index, instance))
                    break
                self.chain_of[instance] = index
                flops.append(instance)
                outputs = self.output_nets(instance)
                if len(outputs) != 1:
                    self.miss(3, "scan chain %d stops at %s, which drives %d nets" % (index, instance, len(outputs)))
                    break
                net = outputs[0]
            self.chain_sizes[index] = len(flops)

    def item_flops(self):
        self.trace_chains()
        for name, cluster, kind in self.members("flop"):
            if "D" not in self.layout.pins(name, "INPUT"):
                self.miss(3, "%s has no D pin" % name)
            elif name not in self.used:
                self.tied_input(3, name, cluster, "D")

            # Repair puts inverter pairs on the scan-enable tree, so an even count passes
            path, root = self.clock_path(self.layout.net_of.get((name, "SE")), through_icg=False)
            inverters = sum(1 for instance in path if self.kind(instance) == "inverter")
            if root != "scan_en" or inverters % 2:
                self.miss(3, "%s/SE does not reach scan_en through buffers and inverter pairs" % name)

            chain = self.chain_of.get(name)
            want = "ring" if cluster["domain"] == "ring_clk" else "core"
            if chain is None:
                self.miss(3, "%s is on no scan chain" % name)
            elif (chain == RING_CHAIN) != (want == "ring"):
                self.miss(3, "%s of a %s cluster is on scan chain %d" % (name, cluster["domain"], chain))

            pin = clock_pin(self.layout, name)
            path, root = self.clock_path(self.layout.net_of.get((name, pin)), through_icg=False)
            if root != cluster["domain"]:
                stop = path[-1] if path else "its net"
                self.miss(3, "%s/%s does not trace to port %s through buffers and inverters (stops at %s)" % (
                    name, pin, cluster["domain"], stop))
            elif self.stage == "routed" and not path:
                self.miss(3, "%s/%s is driven by port %s, not by a clock-tree leaf" % (name, pin, root))

    def item_loads(self):
        for name, cluster, kind in self.unused("gate"):
            for pin in self.layout.pins(name, "OUTPUT"):
                net = self.layout.net_of.get((name, pin))
                if net is not None and self.layout.loads[net]:
                    load = self.layout.loads[net][0]
                    self.miss(4, "%s/%s drives %d loads on net %s, such as %s/%s" % (
                        name, pin, len(self.layout.loads[net]), net, load[0], load[1]))
        for name, cluster, kind in self.unused("flop"):
            for pin in self.layout.pins(name, "OUTPUT"):
                net = self.layout.net_of.get((name, pin))
                loads = self.layout.loads.get(net, []) if net else []
                if len(loads) != 1:
                    self.miss(4, "%s/%s has %d loads, the next chain link only is allowed" % (name, pin, len(loads)))
                    continue
                instance, load_pin = loads[0]
                link = (instance == PORT and load_pin.startswith("scan_out")) or (
                    instance != PORT and ((self.kind(instance) == "register" and load_pin == "SI")
                                          or self.kind(instance) in ("buffer", "inverter")))
                if not link or len(self.next_links(net)) != 1:
                    self.miss(4, "%s/%s drives %s/%s, which is not the next chain link" % (name, pin, instance, load_pin))

    # Tie nets and the ECO record

    def item_ties(self):
        for name, cluster, kind in self.members("tie"):
            for pin in self.layout.pins(name, "OUTPUT"):
                net = self.layout.net_of.get((name, pin))
                for instance, load_pin in self.layout.loads.get(net, []) if net else []:
                    entry = self.expected.get(instance)
                    if instance == PORT:
                        self.miss(9, "tie net %s of cluster %s feeds port %s" % (net, cluster["name"], load_pin))
                    elif entry is None:
                        self.miss(9, "tie net %s of cluster %s feeds %s/%s, which is no spare" % (
                            net, cluster["name"], instance, load_pin))
                    elif entry[0]["name"] != cluster["name"]:
                        self.miss(9, "tie net %s of cluster %s feeds %s/%s of cluster %s" % (
                            net, cluster["name"], instance, load_pin, entry[0]["name"]))
                    elif instance in self.used:
                        self.miss(9, "tie net %s of cluster %s feeds %s/%s, which the ECO uses" % (
                            net, cluster["name"], instance, load_pin))

    def signal_pins(self, instance):
        view = self.layout.masters[self.layout.master(instance)]["pins"]
        return [pin for pin, (direction, use) in view.items() if use not in ("POWER", "GROUND")]

    def placed_net(self, instance, pin):
        return self.layout.net_of.get((instance, pin)) or self.layout.special.get((instance, pin)) or "no net"

    def item_eco(self):
        for name, (cluster, function, pins, line) in sorted(self.used.items()):
            entry = self.expected.get(name)
            if name not in self.layout.components:
                self.miss(10, "%s (record line %d) is not in the layout" % (name, line))
                continue
            if entry is None:
                self.miss(10, "%s (record line %d) is no spare of any cluster" % (name, line))
                continue
            if entry[0]["name"] != cluster:
                self.miss(10, "%s is a spare of cluster %s, the record says %s" % (name, entry[0]["name"], cluster))
            if self.roles[entry[1]] == "tie":
                self.miss(10, "%s is a tie cell, which no ECO may use" % name)
            view = self.signal_pins(name)
            for pin in sorted(set(pins) - set(view)):
                self.miss(10, "the record names pin %s, which %s lacks" % (pin, name))
            for pin in view:
                if pin not in pins:
                    self.miss(10, "the record gives no net for %s/%s" % (name, pin))
                elif self.placed_net(name, pin) != pins[pin]:
                    self.miss(10, "%s/%s is on %s, the record says %s" % (name, pin, self.placed_net(name, pin), pins[pin]))
        for instance, pin, old, new, line in self.eco["cuts"]:
            if instance not in self.layout.components:
                self.miss(10, "cut on line %d names %s, which is not in the layout" % (line, instance))
            elif instance.startswith(self.prefix):
                self.miss(10, "cut on line %d names spare %s, whose pins belong on a spare line" % (line, instance))
            elif pin not in self.signal_pins(instance):
                self.miss(10, "cut on line %d names pin %s, which %s lacks" % (line, pin, instance))
            elif self.placed_net(instance, pin) != new:
                self.miss(10, "%s/%s is on %s, the record moves it from %s to %s" % (
                    instance, pin, self.placed_net(instance, pin), old, new))
        for net, line in self.eco["nets"]:
            if net not in self.layout.drivers:
                self.miss(10, "net %s (record line %d) is not in the layout" % (net, line))
            elif self.layout.drivers[net] is None:
                self.miss(10, "net %s (record line %d) has no driver" % (net, line))

    # Reach

    def domains(self):
        layout = self.layout
        register_domain = {}
        unknown = []
        for name in layout.components:
            if self.kind(name) in ("register", "icg"):
                _, root = self.clock_path(layout.net_of.get((name, clock_pin(layout, name))), through_icg=True)
                if root in ("clk", "ring_clk"):
                    register_domain[name] = root
                else:
                    unknown.append(name)

        core_ends = []
        ring_ends = []
        for name, domain in register_domain.items():
            if self.kind(name) == "icg":
                data = [pin for pin in layout.pins(name, "INPUT") if pin not in ("CLK", "SE")]
            else:
                data = [pin for pin in layout.pins(name, "INPUT") if pin not in ("SI", "SE", clock_pin(layout, name))]
            nets = [layout.net_of.get((name, pin)) for pin in data]
            (core_ends if domain == "clk" else ring_ends).extend(net for net in nets if net)
        for name in layout.components:
            if self.kind(name) == "macro":
                core_ends.extend(layout.net_of.get((name, pin)) for pin in layout.pins(name, "INPUT"))
        for port, direction in layout.ports.items():
            if direction != "OUTPUT":
                continue
            if port.startswith("ring_out"):
                ring_ends.append(layout.port_net[port])
            elif not port.startswith("scan_out"):
                core_ends.append(layout.port_net[port])

        combinational = ("gate", "buffer", "inverter")

        def cone(ends):
            marked = set()
            stack = [net for net in ends if net]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = layout.drivers.get(net)
                if driver is None or is_port(driver) or self.kind(driver[0]) not in combinational:
                    continue
                if driver[0] in marked:
                    continue
                marked.add(driver[0])
                stack.extend(layout.net_of.get((driver[0], pin)) for pin in layout.pins(driver[0], "INPUT"))
            return marked

        core = cone(core_ends)
        ring = cone(ring_ends)
        domain = dict(register_domain)
        for name in layout.components:
            if self.kind(name) in combinational:
                if name in core:
                    domain[name] = "clk"
                elif name in ring:
                    domain[name] = "ring_clk"

        # Cells that reach no register take the domain of their drivers
        def resolve(name):
            stack = [name]
            visiting = set()
            while stack:
                current = stack[-1]
                if current in domain:
                    stack.pop()
                    continue
                visiting.add(current)
                pending = []
                found = []
                for pin in layout.pins(current, "INPUT"):
                    driver = layout.drivers.get(layout.net_of.get((current, pin)))
                    if driver is None or is_port(driver):
                        continue
                    source = driver[0]
                    if source in domain:
                        found.append(domain[source])
                    elif self.kind(source) in combinational and source not in visiting:
                        pending.append(source)
                if pending:
                    stack.extend(pending)
                    continue
                domain[current] = "ring_clk" if found and "clk" not in found else "clk"
                stack.pop()
            return domain[name]

        for name in layout.components:
            if self.kind(name) in combinational and name not in domain:
                resolve(name)
        return domain, unknown

    def logic_cell(self, name):
        kind = self.kind(name)
        if kind in ("macro", "fill", "tap", "tie") or name.startswith(self.prefix):
            return False
        if name.startswith(("clkbuf_", "clkload", "macro_clock_driver_")):
            return False
        if kind in ("gate", "buffer", "inverter"):
            if any(self.layout.use.get(net) == "CLOCK" for net in self.output_nets(name)):
                return False
        return True

    def centre(self, cluster):
        boxes = []
        for kind, _ in self.mix:
            name = "%s%s_%s" % (self.prefix, cluster["name"], kind)
            _, x, y, _, _ = self.layout.components[name]
            if x is None:
                return None
            width, height = self.layout.size(name)
            boxes.append((x, y, x + width, y + height))
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def item_reach(self):
        reach = float(self.plan["spares"]["reach_um"])
        self.centres = {}
        for cluster in self.clusters:
            if self.complete[cluster["name"]]:
                centre = self.centre(cluster)
                if centre is None:
                    self.reach_miss("cluster %s has unplaced cells" % cluster["name"])
                else:
                    self.centres[cluster["name"]] = centre
        domain, unknown = self.domains()
        for name in unknown[:LISTED]:
            self.reach_miss("the clock of %s traces to neither clk nor ring_clk" % name)
        if len(unknown) > LISTED:
            self.reach_miss("%d more registers with an unknown clock" % (len(unknown) - LISTED))

        cells = {"clk": [], "ring_clk": []}
        for name in self.layout.components:
            if self.logic_cell(name) and name in domain:
                cells[domain[name]].append(name)
        self.figures["logic cells (core, ring)"] = "%d, %d" % (len(cells["clk"]), len(cells["ring_clk"]))

        def nearest(names, cluster_domain):
            centres = [self.centres[cluster["name"]] for cluster in self.clusters
                       if cluster["domain"] == cluster_domain and cluster["name"] in self.centres]
            if not names or not centres:
                return None, None
            distance = []
            for name in names:
                x, y = self.layout.components[name][1:3]
                distance.append(min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
            return distance, centres

        unplaced = [name for name in cells["clk"] if self.layout.components[name][1] is None]
        for name in unplaced[:LISTED]:
            self.reach_miss("logic cell %s is not placed" % name)
        core = [name for name in cells["clk"] if self.layout.components[name][1] is not None]
        distance, centres = nearest(core, "clk")
        if centres is None:
            self.reach_miss("no complete cluster of domain clk")
        elif distance is not None:
            worst = max(range(len(distance)), key=distance.__getitem__)
            self.figures["worst core reach"] = "%.2f um at %s (limit %g um)" % (distance[worst], core[worst], reach)
            far = [(value, name) for value, name in zip(distance, core) if value > reach + 1e-6]
            far.sort(reverse=True)
            for value, name in far[:LISTED]:
                x, y = self.layout.components[name][1:3]
                self.reach_miss("logic cell %s at (%.3f, %.3f) is %.2f um from the nearest clk cluster, over %g um" % (
                    name, x, y, value, reach))
            if len(far) > LISTED:
                self.reach_miss("%d more core logic cells out of reach" % (len(far) - LISTED))
            self.figures["core logic cells out of reach"] = len(far)
        ring = [name for name in cells["ring_clk"] if self.kind(name) == "register"
                and self.layout.components[name][1] is not None]
        distance, centres = nearest(ring, "ring_clk")
        if distance:
            worst = max(range(len(distance)), key=distance.__getitem__)
            self.figures["worst ring register distance"] = "%.2f um at %s" % (distance[worst], ring[worst])
        else:
            self.figures["worst ring register distance"] = "none (no ring register or no complete ring cluster)"

        # Ring reach: only where the floorplan states one, and reported only after an ECO
        ring_reach = self.plan["spares"].get("ring_reach_um")
        required = ring_reach is not None and not self.eco

        def ring_miss(message):
            (self.misses if required else self.notes).append((11, message))

        if ring_reach is None:
            self.notes.append((11, "ring reach not required: the floorplan states no ring_reach_um"))
        unplaced = [name for name in cells["ring_clk"] if self.layout.components[name][1] is None]
        for name in unplaced[:LISTED]:
            ring_miss("ring logic cell %s is not placed" % name)
        ring = [name for name in cells["ring_clk"] if self.layout.components[name][1] is not None]
        distance, centres = nearest(ring, "ring_clk")
        limit = "limit %g um" % ring_reach if ring_reach is not None else "no limit"
        if centres is None:
            ring_miss("no complete cluster of domain ring_clk" if ring else "no ring logic cell")
            self.figures["worst ring reach"] = "none (%s)" % limit
        else:
            worst = max(range(len(distance)), key=distance.__getitem__)
            self.figures["worst ring reach"] = "%.2f um at %s (%s)" % (distance[worst], ring[worst], limit)
            if ring_reach is not None:
                far = sorted(((value, name) for value, name in zip(distance, ring) if value > ring_reach + 1e-6),
                             reverse=True)
                for value, name in far[:LISTED]:
                    x, y = self.layout.components[name][1:3]
                    ring_miss("ring logic cell %s at (%.3f, %.3f) is %.2f um from the nearest ring_clk cluster, "
                              "over %g um" % (name, x, y, value, ring_reach))
                if len(far) > LISTED:
                    ring_miss("%d more ring logic cells out of reach" % (len(far) - LISTED))
                self.figures["ring logic cells out of reach"] = len(far)

    # Area, record, protection

    def item_area(self):
        standard = 0.0
        for name in self.layout.components:
            if self.kind(name) not in ("macro", "fill", "tap"):
                standard += self.layout.area(name)
        spare = sum(self.layout.area(name) for name in self.spares)
        low, high = self.plan["spares"]["area_share"]
        share = spare / standard if standard else 0.0
        self.figures["spare area"] = "%.2f um2 of %.2f um2 standard-cell area, share %.4f (bounds %g to %g)" % (
            spare, standard, share, low, high)
        if not low <= share <= high:
            self.miss(6, "spare area share %.4f lies outside %g to %g" % (share, low, high))

    def item_record(self, path):
        if not os.path.exists(path):
            raise InputError("no insertion record %s" % path)
        record = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 5:
                    raise InputError("%s line %d: expected name master x_um y_um orient" % (path, number))
                try:
                    record[words[0]] = (words[1], float(words[2]), float(words[3]),
                                        DEF_ORIENT.get(words[4], words[4]))
                except ValueError:
                    raise InputError("%s line %d: unreadable location" % (path, number))
        if not record:
            raise InputError("insertion record %s is empty" % path)
        for name in sorted(set(record) - self.spares):
            self.miss(7, "%s is in the insertion record but not in the layout" % name)
        for name in sorted(self.spares - set(record)):
            self.miss(7, "%s is in the layout but not in the insertion record" % name)
        for name in sorted(self.spares & set(record)):
            master, x, y, orient, _ = self.layout.components[name]
            want = record[name]
            if master != want[0]:
                self.miss(7, "%s is %s, inserted as %s" % (name, master, want[0]))
            if x is None or abs(x - want[1]) > HALF_DBU_UM or abs(y - want[2]) > HALF_DBU_UM or orient != want[3]:
                self.miss(7, "%s is at %s %s %s, inserted at %g %g %s" % (name, x, y, orient, *want[1:]))

    def item_fixed(self):
        roles = ("gate", "tie", "flop") if self.stage == "routed" else ("gate", "tie")
        for name, cluster, kind in self.members():
            if self.roles[kind] in roles and self.layout.components[name][4] != "FIXED":
                self.miss(8, "%s is %s, not FIXED" % (name, self.layout.components[name][4]))

    def run(self, record):
        self.figures = {}
        self.read_clusters()
        self.item_clusters()
        self.item_gate_inputs()
        self.item_flops()
        self.item_loads()
        self.item_ties()
        if self.eco:
            self.item_eco()
        self.item_reach()
        self.item_area()
        if record:
            self.item_record(record)
        self.item_fixed()


# ECO record

def read_eco_record(path):
    if not os.path.exists(path):
        raise InputError("no ECO record %s" % path)
    record = {"spares": {}, "cuts": [], "nets": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = [unescape(word) for word in line.split("#", 1)[0].split()]
            if not words:
                continue
            if words[0] == "spare" and len(words) >= 5:
                pins = {}
                for word in words[4:]:
                    pin, equals, net = word.partition("=")
                    if not (pin and equals and net) or pin in pins:
                        raise InputError("%s line %d: cannot read pin %r" % (path, number, word))
                    pins[pin] = net
                if words[1] in record["spares"]:
                    raise InputError("%s line %d: %s is named twice" % (path, number, words[1]))
                record["spares"][words[1]] = (words[2], words[3], pins, number)
            elif words[0] == "cut" and len(words) == 5:
                record["cuts"].append(tuple(words[1:]) + (number,))
            elif words[0] == "net" and len(words) == 2:
                record["nets"].append((words[1], number))
            else:
                raise InputError("%s line %d: cannot read %r" % (path, number, line.strip()[:80]))
    if not any(record.values()):
        raise InputError("ECO record %s has no items" % path)
    return record


# Table

def natural(item):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])]


def write_table(check, def_path, path):
    layout = check.layout
    rows = []
    regions = {}
    for cluster in check.clusters:
        names = [name for name in check.spares if name.startswith("%s%s_" % (check.prefix, cluster["name"]))]
        area = sum(layout.area(name) for name in names)
        centre = check.centres.get(cluster["name"])
        rows.append([cluster["name"], cluster["region"], cluster["serves"], cluster["domain"],
                     "%.1f, %.1f" % centre if centre else "incomplete", str(len(names)), "%.2f" % area])
        entry = regions.setdefault(cluster["region"], [0, 0, 0.0])
        entry[0] += 1
        entry[1] += len(names)
        entry[2] += area

    def table(title, header, body, widths):
        lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(widths), ""]
        for row in [header] + body:
            lines.append("   * - %s" % row[0])
            lines.extend("     - %s" % value for value in row[1:])
        return lines + [""]

    lines = [".. Generated by checks/spare_check.py from %s" % os.path.relpath(def_path), ""]
    lines += table("Spare cells by cluster", ["Cluster", "Region", "Serves", "Domain", "Centre (um)", "Cells",
                                              "Area (um2)"], rows, ["8", "14", "24", "10", "14", "8", "10"])
    by_region = [[region, str(count), str(cells), "%.2f" % area]
                 for region, (count, cells, area) in sorted(regions.items(), key=natural)]
    total = [sum(entry[index] for entry in regions.values()) for index in range(3)]
    by_region.append(["total", str(total[0]), str(total[1]), "%.2f" % total[2]])
    lines += table("Spare cells by region", ["Region", "Clusters", "Cells", "Area (um2)"], by_region,
                   ["20", "10", "10", "12"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--stage", required=True, choices=("placed", "routed"))
    parser.add_argument("--inserted")
    parser.add_argument("--table")
    parser.add_argument("--eco-record")
    arguments = parser.parse_args()
    started = time.time()

    try:
        if not os.path.exists(arguments.floorplan):
            raise InputError("no such floorplan: %s" % arguments.floorplan)
        with open(arguments.floorplan) as handle:
            plan = json.load(handle)
        if "spares" not in plan:
            raise InputError("%s has no \"spares\" key" % arguments.floorplan)
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        masters = read_kit(os.path.join(flow_home, "platforms", "asap7", "lef"))
        layout = Layout(arguments.def_path, masters)
        read_seconds = time.time() - started
        eco = read_eco_record(arguments.eco_record) if arguments.eco_record else None
        check = Check(layout, plan, arguments.stage, eco)
        check.run(arguments.inserted)
        if arguments.table:
            write_table(check, arguments.def_path, arguments.table)
    except (InputError, OSError, ValueError, KeyError, TypeError) as error:
        print("spare check: cannot run: %s" % (error if isinstance(error, (InputError, OSError)) else repr(error)),
              file=sys.stderr)
        return 2

    for item, message in check.misses:
        print("MISS %d %s" % (item, message))
    for item, message in check.notes:
        print("NOTE %d %s" % (item, message))
    print("spare check on %s (%s)" % (arguments.def_path, arguments.stage))
    if eco:
        print("  ECO record %s: %d used spares, %d cuts, %d nets; reach reported only" % (
            arguments.eco_record, len(eco["spares"]), len(eco["cuts"]), len(eco["nets"])))
    print("  clusters: %d listed, %d complete, %d spare cells" % (
        len(check.clusters), sum(check.complete.values()), len(check.spares)))
    print("  scan chains: %s flops" % ", ".join(str(check.chain_sizes[index]) for index in sorted(check.chain_sizes)))
    for label, value in check.figures.items():
        print("  %s: %s" % (label, value))
    failed = sorted({item for item, _ in check.misses})
    print("  run time: %.1f s (DEF read %.1f s)" % (time.time() - started, read_seconds))
    print("spare check: %s" % ("FAIL (%d misses, items %s)" % (len(check.misses), ", ".join(map(str, failed)))
                               if check.misses else "PASS"))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
