#!/usr/bin/env python3
"""Setup slack at SS of each bus-plan segment, and its routed wire length per layer."""

import argparse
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
    ("read", "macro pins to read station", "5-6",
     SLICE + r"u_sram_(left|right)\.u_macro$",
     SLICE + r"(stage6_row_q|g_spare\.stage6_spare_q)"),
    ("key", "port flops to root entries", "1-2",
     r"^stage1_(vrf|addr)_q",
     r"^u_root_table\.g_group\[\d+\]\.stage2_match_q"),
    ("key", "root table to macro field", "2-5",
     r"^stage[234]_key_q",
     r"^stage[345]_key_q"),
    ("key", "into the slices", "5-6",
     r"^stage5_key_q",
     SLICE + r"stage6_key_q"),
    ("row index", "final select to the slices", "3-4",
     r"^u_root_encoder\.g_group\[\d+\]\.stage3_",
     SLICE + r"stage4_(address|read)_q"),
    ("reduction", "slices to column winner", "7-8",
     SLICE + r"(stage7_|g_spare\.stage7_spare_q)",
     r"^u_reduce\.g_column\[\d+\]\.(g_default\.)?stage8_"),
    ("reduction", "columns to east edge", "8-11",
     r"^u_reduce\.(g_column\[\d+\]\.(g_default\.)?stage8_|stage9_|stage10_)",
     r"^(u_reduce\.(stage9_|stage10_)|res_(next_hop|hit)_q)"),
]

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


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

        segments = []
        for _, _, _, start, end in SEGMENTS:
            segments += [start, end]
        environment = dict(os.environ)
        environment.update({
            "BUS_PLATFORM": platform, "BUS_DESIGN": design, "BUS_TOP": common.design()["top"],
            "BUS_MACROS": " ".join(macros), "BUS_LIBRARIES": tcl_list(libraries),
            "BUS_ROOT": common.ROOT, "BUS_SDC": sdc, "BUS_PROPAGATED": str(int(propagated)),
            "BUS_PARASITICS": parasitics, "BUS_SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
            "BUS_SEGMENTS": tcl_list(segments), "BUS_WORKDIR": workdir,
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

        unit = float(re.search(r"^UNIT (\S+)", text, re.M).group(1))
        counts = {}
        worst = {}
        endpoints = {}
        nets = {}
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SEGMENT":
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
            elif words[0] == "NET":
                nets.setdefault(int(words[1]), set()).add(clean(words[2]))
        if len(counts) != len(SEGMENTS):
            raise common.CheckError("timing session reported %d of %d segments" % (len(counts), len(SEGMENTS)))

        lengths = None
        if routed:
            wanted = set().union(*nets.values()) if nets else set()
            lengths = wire_lengths(design, wanted)
    except (common.CheckError, OSError) as error:
        print("bus_slack: FAIL (%s)" % error)
        return 2

    print("design %s, %s, parasitics %s, clocks %s" % (arguments.design, arguments.sdc, parasitics,
                                                        "propagated" if propagated else "ideal"))
    print()
    header = "%-10s %-28s %-6s %6s %6s %9s %10s  %s" % ("bus", "segment", "cycle", "starts", "ends", "endpoints",
                                                       "slack ps", "worst path")
    print(header)
    failed = False
    for index, (bus, segment, cycle, _, _) in enumerate(SEGMENTS):
        starts, ends = counts[index]
        reached = endpoints.get(index, 0)
        if not reached:
            why = "no start register" if not starts else "no end register" if not ends else "no paths"
            print("%-10s %-28s %-6s %6d %6d %9d %10s  FAIL: %s" % (bus, segment, cycle, starts, ends, 0, "-", why))
            failed = True
            continue
        slack, start, end = worst[index]
        if slack > 1e20 or slack != slack:
            print("%-10s %-28s %-6s %6d %6d %9d %10s  FAIL: unconstrained" % (bus, segment, cycle, starts, ends,
                                                                               reached, "-"))
            failed = True
            continue
        verdict = ""
        if slack < 0:
            verdict = "NEGATIVE SLACK "
            failed = True
        print("%-10s %-28s %-6s %6d %6d %9d %10.1f  %s%s -> %s" % (bus, segment, cycle, starts, ends, reached,
                                                                   slack, verdict, start, end))
    if lengths is not None:
        print()
        print("routed wire length of the segment nets on the worst path to each endpoint, um")
        print("%-10s %-28s %6s  %s" % ("bus", "segment", "nets", "  ".join("%8s" % layer for layer in SIGNAL_LAYERS)))
        for index, (bus, segment, _, _, _) in enumerate(SEGMENTS):
            segment_nets = nets.get(index, set())
            totals = {}
            for name in segment_nets:
                if name not in lengths:
                    print("bus_slack: FAIL (net %s of segment %s is not in the DEF)" % (name, segment))
                    return 2
                for layer, length in lengths[name].items():
                    totals[layer] = totals.get(layer, 0.0) + length
            print("%-10s %-28s %6d  %s" % (bus, segment, len(segment_nets),
                                           "  ".join("%8.1f" % totals.get(layer, 0.0) for layer in SIGNAL_LAYERS)))
    print()
    if failed:
        print("bus_slack: FAIL")
        return 1
    print("bus_slack: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
