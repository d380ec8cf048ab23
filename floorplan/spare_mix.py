#!/usr/bin/env python3
"""Cell types of the control and datapath units, the basis of the spare-cell mix."""

import argparse
import os
import re
import sys
from collections import Counter, OrderedDict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "checks"))

import floorplan  # noqa: E402
import netlist as netlist_reader  # noqa: E402

SEP = r"[./]"

# Register names without the synthesis suffix ($_DFF_P_ and the like). The stage 11
# registers are the result registers, so res_*_q covers both.
UNITS = OrderedDict([
    ("valid chain", re.compile(r"^(stage\d+_valid_q|port_open[12]_q)$")),
    ("slot marker", re.compile(r"^stage\d+_slot_q$")),
    ("writer", re.compile(rf"^u_writer{SEP}")),
    ("ring node", re.compile(rf"^u_ring_node{SEP}")),
    ("reduction", re.compile(rf"^u_reduce{SEP}")),
    ("result stage", re.compile(r"^res_(valid|tag|next_hop|hit)_q(\[\d+\])?$")),
])

FLOP = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fakeram")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SHARE_PCT = 1.0

CLASSES = [
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("inverters and buffers", re.compile(r"^(INV|BUF|HB)")),
    ("NAND2, NOR2, AND2, OR2", re.compile(r"^(NAND2|NOR2|AND2|OR2)x")),
    ("AOI and OAI", re.compile(r"^(AOI|OAI|A2O1A1I|O2A1O1I|A2O1A1O1I)\d*x")),
    ("AO and OA", re.compile(r"^(AO|OA)\d+x")),
    ("XOR and XNOR", re.compile(r"^X(N)?OR\d")),
]


def fail(message):
    print(f"spare_mix: {message}", file=sys.stderr)
    sys.exit(1)


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


def cell_type(master):
    return FLAVOR.sub("", master)


def load(path, platform):
    masters = {}
    lef_dir = os.path.join(platform, "lef")
    for name in [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [f"{floorplan.MACRO}.lef"]:
        lef = os.path.join(lef_dir, name)
        if not os.path.exists(lef):
            fail(f"missing LEF {lef}")
        floorplan.read_lef(lef, masters)

    def pin_widths(master, pin):
        if master not in masters:
            raise netlist_reader.NetlistError(f"{master} is in no LEF")
        indices = [int(p[len(pin) + 1:-1]) for p in masters[master]["pins"] if p.startswith(pin + "[")]
        return (max(indices), min(indices)) if indices else None

    try:
        design = netlist_reader.read(path, pin_widths=pin_widths)
    except (OSError, netlist_reader.NetlistError) as error:
        fail(str(error))
    return design, masters


def fanin_units(design, masters):
    drivers = {}
    inputs = {}
    for name, instance in design.instances.items():
        pins = masters[instance.master]["pins"]
        inputs[name] = []
        for pin, bit in instance.pins.items():
            direction = pins.get(pin, {}).get("dir")
            if direction is None:
                fail(f"{instance.master} has no pin {pin} ({name})")
            net = design.net(bit)
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net]} and {name}")
                drivers[net] = name
            elif direction == "INPUT" and pins[pin]["use"] != "CLOCK":
                inputs[name].append(net)

    def stops(name):
        master = design.instances[name].master
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    registers = OrderedDict((unit, []) for unit in UNITS)
    for name in sorted(design.instances):
        if not FLOP.match(design.instances[name].master):
            continue
        for unit, pattern in UNITS.items():
            if pattern.match(register_name(name)):
                registers[unit].append(name)
                break
    for unit, names in registers.items():
        if not names:
            fail(f"no register matches the {unit}")

    # Cones run back from D only; scan and reset pins are not data
    claimed = set()
    counts = OrderedDict()
    for unit, names in registers.items():
        counts[unit] = Counter(cell_type(design.instances[name].master) for name in names)
        work = []
        for name in names:
            pin = design.instances[name].pins.get("D")
            if pin is None:
                fail(f"register {name} has no D connection")
            work.append(design.net(pin))
        seen = set()
        while work:
            driver = drivers.get(work.pop())
            if driver is None or driver in seen or stops(driver):
                continue
            seen.add(driver)
            work.extend(inputs[driver])
        for name in seen - claimed:
            counts[unit][cell_type(design.instances[name].master)] += 1
        claimed |= seen
    return registers, counts


def table(counts, netlist_path):
    units = list(counts)
    totals = Counter()
    for unit_counts in counts.values():
        totals.update(unit_counts)
    grand = sum(totals.values())
    if grand == 0:
        fail("no cells counted")
    shown = [kind for kind, number in sorted(totals.items(), key=lambda item: (-item[1], item[0]))
             if 100.0 * number / grand >= SHARE_PCT]
    rest = [kind for kind in totals if kind not in shown]

    rows = [["Cell type"] + [unit.capitalize() for unit in units] + ["Total"]]
    for kind in shown:
        rows.append([kind] + [str(counts[unit][kind]) for unit in units] + [str(totals[kind])])
    rows.append([f"Other types ({len(rest)})"] + [str(sum(counts[unit][kind] for kind in rest)) for unit in units]
                + [str(sum(totals[kind] for kind in rest))])
    rows.append(["Total"] + [str(sum(counts[unit].values())) for unit in units] + [str(grand)])

    lines = [f".. Generated by floorplan/spare_mix.py from {netlist_path}", ""]
    lines += [".. list-table:: Cell types in the fan-in cones of the control and datapath registers",
              "   :header-rows: 1", "   :stub-columns: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n", totals, grand


def shares(totals, grand):
    groups = OrderedDict((label, 0) for label, _ in CLASSES)
    groups["others"] = 0
    for kind, number in totals.items():
        label = next((label for label, pattern in CLASSES if pattern.match(kind)), "others")
        groups[label] += number
    return [(label, number, 100.0 * number / grand) for label, number in groups.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--rst", help="write the table here")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    design, masters = load(args.netlist, args.platform)
    registers, counts = fanin_units(design, masters)
    text, totals, grand = table(counts, args.netlist)

    print(text)
    print("Registers per unit: " + ", ".join(f"{unit} {len(names)}" for unit, names in registers.items()))
    print("")
    print(f"{'Class':<24} {'Cells':>6} {'Share':>7}")
    for label, number, percent in shares(totals, grand):
        print(f"{label:<24} {number:>6} {percent:>6.1f}%")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
