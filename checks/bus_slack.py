#!/usr/bin/env python3
"""Routed figures of each bus-plan segment: layers, stations, wire per layer and setup slack at SS."""

import argparse
import csv
import os
import re
import subprocess
import signal
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import common  # noqa: E402

# Bus plan segments, with start and end registers by flat instance name
SLICE = r"^g_slice\[\d+\]\.u_slice\."
SEGMENTS = [
    ("read", "macro pins to read station", (5, 6),
     SLICE + r"u_sram_(left|right)\.u_macro$",
     SLICE + r"(stage6_row_q|g_spare\.stage6_spare_q)"),
    ("key", "port flops to root entries", (1, 2),
     r"^stage1_(vrf|addr)_q",
     r"^u_root_table\.g_group\[\d+\]\.stage2_match_q"),
    ("key", "root table to macro field", (2, 5),
     r"^stage[234]_key_q",
     r"^stage[345]_key_q"),
    ("key", "into the slices", (5, 6),
     r"^stage5_key_q",
     SLICE + r"stage6_key_q"),
    ("row index", "final select to the slices", (3, 4),
     r"^u_root_encoder\.g_group\[\d+\]\.stage3_",
     SLICE + r"stage4_(address|read)_q"),
    ("reduction", "slices to column winner", (7, 8),
     SLICE + r"(stage7_|g_spare\.stage7_spare_q)",
     r"^u_reduce\.g_column\[\d+\]\.(g_default\.)?stage8_"),
    ("reduction", "columns to east edge", (8, 11),
     r"^u_reduce\.(g_column\[\d+\]\.(g_default\.)?stage8_|stage9_|stage10_)",
     r"^(u_reduce\.(stage9_|stage10_)|res_(next_hop|hit)_q)"),
]

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def layer_range(lowest, highest):
    numbers = range(int(lowest[1:]), int(highest[1:]) + 1)
    if not numbers:
        raise common.CheckError("empty layer range %s to %s" % (lowest, highest))
    return ["M%d" % number for number in numbers]


def layer_plan():
    """Segments of the layer hook, with their layers, the span it picks nets by, and the global range."""
    path = os.path.join(common.ROOT, "flow", "bus_layers.tcl")
    with open(path) as handle:
        text = handle.read()
    span = re.search(r"^set bus_span_um (\S+)\s*$", text, re.M)
    block = re.search(r"^set bus_segments \{\n(.*?)^\}", text, re.M | re.S)
    if span is None or block is None:
        raise common.CheckError("cannot find the segments and span in %s" % path)
    entries = []
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        match = re.match(r"\s*\{([^{}]*)\}\s+\{([^{}]*)\}\s+(M\d+)-(M\d+)\s*$", line)
        if match is None:
            raise common.CheckError("cannot read the line of %s: %s" % (path, line.strip()))
        entries.append((match.group(1), match.group(2), layer_range(match.group(3), match.group(4))))

    path = os.path.join(common.ROOT, "flow", "config.mk")
    with open(path) as handle:
        text = handle.read()
    bounds = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        match = re.search(r"^export %s\s*[:?]?=\s*(M\d+)\s*$" % name, text, re.M)
        if match is None:
            raise common.CheckError("no %s in %s" % (name, path))
        bounds.append(match.group(1))
    return entries, float(span.group(1)), layer_range(*bounds)


def layer_text(layers):
    if len(layers) <= 2:
        return ", ".join(layers)
    return "%s to %s" % (layers[0], layers[-1])


def lengths_text(per_layer):
    items = ["%s %s" % (layer, "{:,.0f}".format(per_layer[layer])) for layer in SIGNAL_LAYERS
             if per_layer.get(layer, 0.0) >= 0.5]
    return ", ".join(items) if items else "none"


def box_text(station):
    count, box = station
    if not count:
        return "none"
    return "%s at (%.0f, %.0f) to (%.0f, %.0f)" % (("{:,}".format(count),) + box)


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


def def_is_routed(path):
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*NETS\s+\d+", line):
                in_nets = True
            elif re.match(r"\s*END\s+NETS", line):
                return False
            elif in_nets and re.search(r"\bROUTED\s+M\d", line):
                return True
    return False


def clean(name):
    return name.replace("\\", "")


def wire_lengths(path, wanted):
    """Routed length in um on each layer, for each net named in wanted."""
    lengths = {}
    text, scale = common.read_def(path)
    match = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if match is None:
        raise common.CheckError("%s has no NETS section" % path)
    for statement in re.split(r";\s*\n", match.group(1)):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head is None:
            continue
        name = clean(head.group(1))
        if name not in wanted:
            continue
        per_layer = lengths.setdefault(name, {})
        for wire in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", statement)[1:]:
            tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", wire)
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            skip_next = False
            for token in tokens[1:]:
                if token.startswith("("):
                    if skip_next:
                        skip_next = False
                        continue
                    values = token[1:-1].split()
                    if len(values) < 2:
                        raise common.CheckError("cannot read routing of %s: %s" % (name, token))
                    x = previous[0] if values[0] == "*" else float(values[0])
                    y = previous[1] if values[1] == "*" else float(values[1])
                    if previous is not None:
                        per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / scale
                    previous = (x, y)
                elif token in ("RECT", "VIRTUAL"):
                    skip_next = True
                    previous = None if token == "RECT" else previous
                elif token == "+":
                    break
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF, or a netlist")
    parser.add_argument("--sdc", default="constraints/leveret_func.sdc")
    parser.add_argument("--spef", help="parasitics of a routed design")
    parser.add_argument("--propagated", action="store_true",
                        help="the design has a clock tree (implied by a routed DEF)")
    parser.add_argument("--sta", default="openroad -exit -no_init", help="timer command taking a Tcl script")
    parser.add_argument("--platform", default=None)
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    workdir = os.path.abspath(arguments.workdir)
    os.makedirs(workdir, exist_ok=True)
    platform = common.platform_dir(arguments.platform)
    design = os.path.abspath(arguments.design)
    try:
        if not os.path.exists(design):
            raise common.CheckError("no such file: %s" % arguments.design)
        sdc = os.path.join(common.ROOT, arguments.sdc)
        if not os.path.exists(sdc):
            raise common.CheckError("no such file: %s" % arguments.sdc)
        routed = design.endswith(".def") and def_is_routed(design)
        if arguments.spef:
            if not os.path.exists(arguments.spef):
                raise common.CheckError("no such file: %s" % arguments.spef)
            parasitics = "spef"
        elif routed:
            parasitics = "extract"
        elif design.endswith(".def"):
            parasitics = "placement"
        else:
            parasitics = "none"
        propagated = arguments.propagated or routed

        names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
        libraries = []
        for flavor in ("R", "L", "SL"):
            for group, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                                 ("SEQ", "220123"), ("SIMPLE", "211120")):
                suffix = ".lib" if group == "SEQ" else ".lib.gz"
                libraries.append(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_%s_%s_SS_nldm_%s%s"
                                              % (group, names[flavor], stamp, suffix)))
        macros = common.design().get("macros", [])
        libraries += [os.path.join(platform, "lib", "NLDM", name + ".lib") for name in macros]
        for path in libraries:
            if not os.path.exists(path):
                raise common.CheckError("missing library %s" % path)

        plan, span_limit, global_layers = layer_plan()
        segments = []
        for _, _, _, start, end in SEGMENTS:
            segments += [start, end]
        plan_patterns = []
        for start, end, _ in plan:
            plan_patterns += [start, end]
        environment = dict(os.environ)
        environment.update({
            "BUS_PLATFORM": platform, "BUS_DESIGN": design, "BUS_TOP": common.design()["top"],
            "BUS_MACROS": " ".join(macros), "BUS_LIBRARIES": tcl_list(libraries),
            "BUS_ROOT": common.ROOT, "BUS_SDC": sdc, "BUS_PROPAGATED": str(int(propagated)),
            "BUS_PARASITICS": parasitics, "BUS_SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
            "BUS_SEGMENTS": tcl_list(segments), "BUS_PLAN": tcl_list(plan_patterns), "BUS_WORKDIR": workdir,
        })
        script_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bus_slack.tcl")

        log_path = os.path.join(workdir, "bus_slack.log")
        with open(log_path, "w") as log:
            process = subprocess.Popen("%s %s" % (arguments.sta, script_path), shell=True, cwd=workdir, env=environment,
                                       stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                returncode = process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise common.CheckError("timing session ran past %d s (log %s)" % (arguments.timeout, log_path))
        with open(log_path) as log:
            text = log.read()
        if returncode != 0 or "SESSION DONE" not in text:
            errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
            raise common.CheckError("timing session failed (%s; log %s)"
                                    % (errors[0] if errors else "exit %d" % returncode, log_path))

        # Session report, line by line
        fields = {"UNIT": 2, "SEGMENT": 4, "PATH": 5, "STATION": 8, "NET": 4, "PLAN": (4, 5)}
        unit = None
        counts = {}
        worst = {}
        endpoints = {}
        stations = {}
        nets = {}
        pairs = {}
        for line in text.splitlines():
            words = line.split()
            if not words or words[0] not in fields:
                continue
            expected = fields[words[0]]
            if len(words) not in (expected if isinstance(expected, tuple) else (expected,)):
                raise common.CheckError("cannot read the session line: %s" % line)
            try:
                if words[0] == "UNIT":
                    unit = float(words[1])
                elif words[0] == "SEGMENT":
                    counts[int(words[1])] = (int(words[2]), int(words[3]))
                elif words[0] == "PATH":
                    # Scan paths into SI share the registers of a segment, but they are not part of the bus
                    if words[4].endswith(("/SI", "/SE")):
                        continue
                    index = int(words[1])
                    slack = float(words[2]) * unit * 1e12
                    endpoints[index] = endpoints.get(index, 0) + 1
                    if index not in worst or slack < worst[index][0]:
                        worst[index] = (slack, words[3], words[4])
                elif words[0] == "STATION":
                    count = int(words[3])
                    box = tuple(float(value) for value in words[4:]) if count else None
                    stations[(int(words[1]), words[2])] = (count, box)
                elif words[0] == "NET":
                    nets.setdefault(int(words[1]), {})[clean(words[2])] = float(words[3])
                elif words[0] == "PLAN":
                    found = [int(value) for value in words[4].split(",")] if len(words) == 5 else []
                    pairs[int(words[1])] = found
            except (ValueError, TypeError):
                raise common.CheckError("cannot read the session line: %s" % line)
        if unit is None:
            raise common.CheckError("timing session gave no time unit")
        if len(counts) != len(SEGMENTS):
            raise common.CheckError("timing session reported %d of %d segments" % (len(counts), len(SEGMENTS)))

        # Planned layers: the hook's range where it lists the segment, else the global range
        planned = {}
        hooked = set()
        for number, (_, end, layers) in enumerate(plan):
            found = pairs.get(number)
            if found is None:
                raise common.CheckError("timing session did not match the hook segment to %s" % end)
            if len(found) != 1:
                raise common.CheckError("hook segment to %s matches %d checked segments" % (end, len(found)))
            if found[0] in planned:
                raise common.CheckError("two hook segments match the segment %s" % SEGMENTS[found[0]][1])
            planned[found[0]] = layers
            hooked.add(found[0])
        for index in range(len(SEGMENTS)):
            planned.setdefault(index, global_layers)

        layout = design.endswith(".def")
        if layout:
            for index, (_, segment, _, _, _) in enumerate(SEGMENTS):
                for side in ("start", "end"):
                    if (index, side) not in stations:
                        raise common.CheckError("no %s station for segment %s" % (side, segment))
                if counts[index][0] and counts[index][1] and not nets.get(index):
                    raise common.CheckError("no nets between the registers of segment %s" % segment)

        lengths = None
        if routed:
            wanted = set().union(*nets.values()) if nets else set()
            lengths = wire_lengths(design, wanted)
            for index, (_, segment, _, _, _) in enumerate(SEGMENTS):
                for name in nets.get(index, {}):
                    if name not in lengths:
                        raise common.CheckError("net %s of segment %s is not in the DEF" % (name, segment))
    except (common.CheckError, OSError) as error:
        print("bus_slack: FAIL (%s)" % error)
        return 2

    # Figures per segment
    rows = []
    failed = False
    for index, (bus, segment, cycle, _, _) in enumerate(SEGMENTS):
        starts, ends = counts[index]
        row = {"bus": bus, "segment": segment, "cycle": cycle, "starts": starts, "ends": ends,
               "endpoints": endpoints.get(index, 0), "layers": planned[index], "hooked": index in hooked,
               "start": stations.get((index, "start"), (0, None)), "end": stations.get((index, "end"), (0, None)),
               "slack": None, "path": None, "verdict": ""}
        if not row["endpoints"]:
            row["verdict"] = "no start register" if not starts else "no end register" if not ends else "no paths"
        else:
            slack, start, end = worst[index]
            if slack > 1e20 or slack != slack:
                row["verdict"] = "unconstrained"
            else:
                row["slack"] = slack
                row["path"] = (start, end)
                if slack < 0:
                    row["verdict"] = "negative slack"
        failed = failed or bool(row["verdict"])

        if lengths is not None:
            totals = {}
            outside = {}
            outside_long = 0.0
            longest = ("-", 0.0)
            worst_long = ("-", 0.0)
            for name, span in nets.get(index, {}).items():
                net_total = 0.0
                net_outside = 0.0
                for layer, length in lengths[name].items():
                    totals[layer] = totals.get(layer, 0.0) + length
                    net_total += length
                    if layer not in planned[index]:
                        outside[layer] = outside.get(layer, 0.0) + length
                        net_outside += length
                if net_total > longest[1]:
                    longest = (name, net_total)
                if span >= span_limit:
                    outside_long += net_outside
                    if net_outside > worst_long[1]:
                        worst_long = (name, net_outside)
            row.update({"nets": len(nets.get(index, {})),
                        "long_nets": sum(1 for span in nets.get(index, {}).values() if span >= span_limit),
                        "totals": totals, "outside": outside, "outside_long": outside_long, "longest": longest,
                        "worst_long": worst_long})
        rows.append(row)

    # Printed tables
    print("design %s, %s, parasitics %s, clocks %s" % (arguments.design, arguments.sdc, parasitics,
                                                        "propagated" if propagated else "ideal"))
    print()
    print("%-10s %-28s %-7s %6s %6s %9s %10s  %s" % ("bus", "segment", "cycle", "starts", "ends", "endpoints",
                                                    "slack ps", "worst path"))
    for row in rows:
        cycle = "%d-%d" % row["cycle"]
        if row["slack"] is None:
            print("%-10s %-28s %-7s %6d %6d %9d %10s  FAIL: %s" % (row["bus"], row["segment"], cycle, row["starts"],
                                                                  row["ends"], row["endpoints"], "-", row["verdict"]))
            continue
        verdict = "NEGATIVE SLACK " if row["verdict"] else ""
        print("%-10s %-28s %-7s %6d %6d %9d %10.1f  %s%s -> %s" % (row["bus"], row["segment"], cycle, row["starts"],
                                                                  row["ends"], row["endpoints"], row["slack"],
                                                                  verdict, row["path"][0], row["path"][1]))
    if layout:
        print()
        print("planned layers (hook range, or global range %s-%s) and stations as placed, um"
              % (global_layers[0], global_layers[-1]))
        print("%-10s %-28s %-10s %-6s  %-34s  %s" % ("bus", "segment", "layers", "from", "start registers",
                                                   "end registers"))
        for row in rows:
            print("%-10s %-28s %-10s %-6s  %-34s  %s" % (row["bus"], row["segment"], "-".join(
                (row["layers"][0], row["layers"][-1])), "hook" if row["hooked"] else "global",
                box_text(row["start"]), box_text(row["end"])))
    if lengths is not None:
        print()
        print("routed wire of every net between the start and end registers, um; long nets span %g um or more"
              % span_limit)
        print("%-10s %-28s %5s %5s  %s %8s %9s  %s" % ("bus", "segment", "nets", "long", "  ".join(
            "%7s" % layer for layer in SIGNAL_LAYERS[:7]), "longest", "outside", "flag"))
        for row in rows:
            outside = sum(row["outside"].values())
            flag = ""
            if outside >= 0.05:
                flag = "OUTSIDE PLAN %s, long nets %.1f, most %.1f on %s" % (
                    lengths_text(row["outside"]), row["outside_long"], row["worst_long"][1], row["worst_long"][0])
            print("%-10s %-28s %5d %5d  %s %8.1f %9.1f  %s" % (
                row["bus"], row["segment"], row["nets"], row["long_nets"],
                "  ".join("%7.1f" % row["totals"].get(layer, 0.0) for layer in SIGNAL_LAYERS[:7]),
                row["longest"][1], outside, flag))

    # Generated table for the plan, and the figures as CSV
    write_tables(arguments.design, workdir, rows, layout, lengths is not None)
    write_nets(workdir, rows, nets, lengths, planned, span_limit)
    print()
    print("tables in %s and %s" % (os.path.join(arguments.workdir, "bus_plan.rst"),
                                   os.path.join(arguments.workdir, "bus_plan.csv")))
    print()
    if failed:
        print("bus_slack: FAIL")
        return 1
    print("bus_slack: PASS")
    return 0


def write_tables(design, workdir, rows, layout, routed):
    lines = [".. Generated by checks/bus_slack.py from %s." % design,
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "",
             "   * - Bus",
             "     - Segment",
             "     - Cycle",
             "     - Planned layers",
             "     - Start registers (um)",
             "     - End registers (um)",
             "     - Routed wire (um)",
             "     - Longest net (um)",
             "     - Outside the plan (um)",
             "     - Setup slack at SS (ps)"]
    for row in rows:
        if routed:
            wire = lengths_text(row["totals"])
            longest = "{:,.0f}".format(row["longest"][1])
            outside = lengths_text(row["outside"])
            if row["outside"]:
                outside += " (long nets %s)" % "{:,.0f}".format(row["outside_long"])
        else:
            wire = longest = outside = "not routed"
        slack = "%+.1f" % row["slack"] if row["slack"] is not None else row["verdict"]
        stations = [box_text(row[side]) if layout else "not placed" for side in ("start", "end")]
        cells = [row["bus"], row["segment"], "%d to %d" % row["cycle"], layer_text(row["layers"])] + stations
        cells += [wire, longest, outside, slack]
        lines.append("   * - %s" % cells[0])
        lines += ["     - %s" % cell for cell in cells[1:]]
    with open(os.path.join(workdir, "bus_plan.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    header = ["bus", "segment", "launch_stage", "capture_stage", "planned_layers", "layers_from",
              "start_registers", "start_x_min", "start_y_min", "start_x_max", "start_y_max",
              "end_registers", "end_x_min", "end_y_min", "end_x_max", "end_y_max", "nets", "long_nets"]
    header += ["%s_um" % layer for layer in SIGNAL_LAYERS]
    header += ["longest_net", "longest_um", "outside_plan_um", "outside_plan_long_nets_um", "outside_layers",
               "worst_long_net", "worst_long_net_outside_um",
               "slack_ps", "worst_start", "worst_end", "verdict"]
    with open(os.path.join(workdir, "bus_plan.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for row in rows:
            record = [row["bus"], row["segment"], row["cycle"][0], row["cycle"][1],
                      " ".join(row["layers"]), "hook" if row["hooked"] else "global"]
            for side in ("start", "end"):
                count, box = row[side]
                record += [count] + (["%.2f" % value for value in box] if box else [""] * 4)
            if routed:
                record += [row["nets"], row["long_nets"]]
                record += ["%.2f" % row["totals"].get(layer, 0.0) for layer in SIGNAL_LAYERS]
                record += [row["longest"][0], "%.2f" % row["longest"][1], "%.2f" % sum(row["outside"].values()),
                           "%.2f" % row["outside_long"], " ".join(sorted(row["outside"])),
                           row["worst_long"][0], "%.2f" % row["worst_long"][1]]
            else:
                record += [""] * (2 + len(SIGNAL_LAYERS) + 7)
            record += ["%.1f" % row["slack"] if row["slack"] is not None else "",
                       row["path"][0] if row["path"] else "", row["path"][1] if row["path"] else "",
                       row["verdict"] or "pass"]
            writer.writerow(record)


def write_nets(workdir, rows, nets, lengths, planned, span_limit):
    """Every net of every segment, for tracing wire that leaves the plan."""
    if lengths is None:
        return
    with open(os.path.join(workdir, "bus_nets.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["segment", "net", "span_um", "long", "outside_plan_um"]
                        + ["%s_um" % layer for layer in SIGNAL_LAYERS])
        for index, row in enumerate(rows):
            for name, span in sorted(nets.get(index, {}).items()):
                per_layer = lengths[name]
                outside = sum(length for layer, length in per_layer.items() if layer not in planned[index])
                writer.writerow([row["segment"], name, "%.2f" % span, int(span >= span_limit), "%.2f" % outside]
                                + ["%.2f" % per_layer.get(layer, 0.0) for layer in SIGNAL_LAYERS])


if __name__ == "__main__":
    sys.exit(main())
