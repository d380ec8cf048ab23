#!/usr/bin/env python3
"""Endpoints that each path exception reaches, by mode and check, held to the registers its reason names."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import cell_models  # noqa: E402
import common  # noqa: E402

EXCEPTION_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")

# Register groups, by endpoint pin of the flat netlist
GROUPS = [
    ("core reset release flops", r"^u_core_reset_sync\.release_stage[12]_q\S*/(D|SI|RESETN|SETN|CLR)$"),
    ("ring reset release flops", r"^u_ring_reset_sync\.release_stage[12]_q\S*/(D|SI|RESETN|SETN|CLR)$"),
    ("commit request synchronizer, first flop", r"^u_writer\.u_request_sync\.stage1_q\S*/D$"),
    ("acknowledge and collision synchronizers, first flops",
     r"^u_ring_node\.u_(acknowledge|collision)_sync\.stage1_q\S*/D$"),
    ("macro write data", r"^g_slice\[\d+\]\.u_slice\.u_sram_(left|right)\.u_macro/wd_in\[\d+\]$"),
    ("root table value, mask and length", r"^u_root_table\.g_entry\[\d+\]\.(value|mask|length)_q\S*/D$"),
    ("root table valid bits", r"^u_root_table\.entry_valid_q\S*/D$"),
    ("root table write enables", r"^u_root_table\.g_entry\[\d+\]\.u_write_gate\.u_icg/ENA$"),
    ("slice row address and write enable",
     r"^g_slice\[\d+\]\.u_slice\.(stage4_(address|write)_q\S*/D|u_address_gate\.u_icg/ENA)$"),
    ("collision flag clear", r"^u_writer\.collision_q\S*/D$"),
    ("writer's command copy", r"^u_writer\.command_(type|index)_q\S*/D$"),
]

# What each exception's reason names: by its start points as written in the SDC, then for each group of
# start registers (indices taken out) the register groups it may reach
REACH = [
    (r"-from \[get_ports rst_n\]", [(r"^rst_n$", ["core reset release flops"])]),
    (r"-from \[get_ports ring_rst_n\]", [(r"^ring_rst_n$", ["ring reset release flops"])]),
    (r"-from \[get_clocks ring_clk\]",
     [(r"^ring_clk$", ["commit request synchronizer, first flop"])]),
    (r"-from \[get_clocks clk\]",
     [(r"^clk$", ["acknowledge and collision synchronizers, first flops"])]),
    (r"-from \[get_cells \{g_slice\*\.u_slice\.g_staging\*\.word_q\* u_ring_node\.root_value_q\*",
     [(r"^g_slice\[\*\]\.u_slice\.g_staging\[\*\]\.word_q\[\*\]$", ["macro write data"]),
      (r"^u_ring_node\.root_(value|mask|length)_q\[\*\]$", ["root table value, mask and length"]),
      (r"^u_ring_node\.root_valid_q$", ["root table valid bits"]),
      (r"^u_ring_node\.command_(type|index)_q\[\*\]$",
       ["root table write enables", "root table valid bits", "slice row address and write enable",
        "collision flag clear", "writer's command copy"])]),
]


def sdc_exceptions(path):
    """Exception commands of an SDC file, in order, with their line numbers and text."""
    found = []
    pending = ""
    first = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not pending:
                first = number
            pending += line.rstrip("\n")
            if pending.endswith("\\"):
                pending = pending[:-1] + " "
                continue
            words = pending.split()
            if words and words[0] in EXCEPTION_COMMANDS:
                found.append((first, words[0], " ".join(words)))
            pending = ""
    return found


def run_session(arguments, mode, sdc, libraries, workdir):
    out = os.path.join(workdir, mode + ".tsv")
    log_path = os.path.join(workdir, mode + ".log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ)
    environment.update({
        "EXCEPTIONS_LIBRARIES": " ".join(libraries),
        "EXCEPTIONS_NETLIST": os.path.abspath(arguments.netlist),
        "EXCEPTIONS_TOP": common.design()["top"],
        "EXCEPTIONS_ROOT": common.ROOT,
        "EXCEPTIONS_SDC": os.path.abspath(sdc),
        "EXCEPTIONS_OUT": out,
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "exceptions.tcl")
    command = arguments.sta.split() + [script]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise common.CheckError("timing session of mode %s ran past %d s (log %s)"
                                    % (mode, arguments.timeout, log_path))
    with open(log_path) as log:
        errors = [line for line in log if line.startswith("Error")]
    if status != 0 or errors or not os.path.exists(out):
        raise common.CheckError("timing session of mode %s failed (%s; log %s)"
                                % (mode, errors[0].strip() if errors else "exit %d" % status, log_path))

    exceptions = []
    ended = False
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "exception":
                exceptions.append({"command": fields[2], "checks": fields[3].split(","), "endpoints": {}})
            elif fields[0] == "endpoint":
                exceptions[int(fields[1])]["endpoints"].setdefault(fields[2], []).append((fields[3], fields[4]))
            elif fields[0] == "count":
                listed = len(exceptions[int(fields[1])]["endpoints"].get(fields[2], []))
                if listed != int(fields[3]):
                    raise common.CheckError("mode %s: exception %s lists %d of %s endpoints"
                                            % (mode, fields[1], listed, fields[3]))
            elif fields[0] == "end":
                ended = int(fields[1]) == len(exceptions)
            else:
                raise common.CheckError("mode %s: unread line in %s: %s" % (mode, out, line.strip()))
    if not ended:
        raise common.CheckError("mode %s: the session's list of exceptions is cut off" % mode)
    return exceptions


def group_of(pin):
    for name, pattern in GROUPS:
        if re.match(pattern, pin):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of the design")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="a mode and its constraints, repeated for each mode")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--sta", default="sta -exit -no_init", help="timer command")
    parser.add_argument("--platform", default=None)
    parser.add_argument("--workdir", default="build/checks/exceptions")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    os.makedirs(arguments.workdir, exist_ok=True)
    rows = []
    reach = {}
    failures = []
    try:
        platform = common.platform_dir(arguments.platform)
        libraries = cell_models.asap7_libraries(platform, corner=arguments.corner)
        libraries += [os.path.join(platform, "lib", "NLDM", name + ".lib") for name in common.design()["macros"]]
        if not os.path.exists(arguments.netlist):
            raise common.CheckError("no such file: %s" % arguments.netlist)
        for entry in arguments.mode:
            mode, _, sdc = entry.partition("=")
            written = sdc_exceptions(sdc)
            timed = run_session(arguments, mode, sdc, libraries, arguments.workdir)
            if len(written) != len(timed):
                raise common.CheckError("mode %s: %d exceptions in %s, %d seen by the timer"
                                        % (mode, len(written), sdc, len(timed)))
            for (line, command, text), exception in zip(written, timed):
                if command != exception["command"]:
                    raise common.CheckError("mode %s: line %d holds %s, the timer saw %s"
                                            % (mode, line, command, exception["command"]))
                named = [allowed for pattern, allowed in REACH if re.search(pattern, text)]
                if len(named) != 1:
                    failures.append("%s line %d: %s reason for this exception's reach"
                                    % (sdc, line, "no" if not named else "more than one"))
                    continue
                for check in exception["checks"]:
                    pins = exception["endpoints"].get(check, [])
                    if not pins:
                        failures.append("%s line %d: %s reaches no endpoint in %s" % (sdc, line, command, check))
                    counts = {}
                    reach[(mode, os.path.basename(sdc), line, command, check)] = len({pin for _, pin in pins})
                    for start, pin in pins:
                        allowed = [groups for pattern, groups in named[0] if re.match(pattern, start)]
                        group = group_of(pin)
                        if not allowed:
                            failures.append("%s line %d: start group %s is not named in the reason"
                                            % (sdc, line, start))
                        elif group not in allowed[0]:
                            failures.append("%s line %d: %s from %s reaches %s, outside %s"
                                            % (sdc, line, check, start, pin, ", ".join(allowed[0])))
                            group = "outside: " + (group or "unnamed")
                        key = (start, group)
                        counts[key] = counts.get(key, 0) + 1
                    for (start, group), count in sorted(counts.items()):
                        rows.append((mode, os.path.basename(sdc), line, command,
                                     "setup" if check == "max" else "hold", start, group, count))
    except (common.CheckError, OSError) as error:
        print("exceptions: FAIL (%s)" % error)
        return 2

    header = ("mode", "file", "line", "command", "check", "from", "registers reached", "endpoints")
    print("%-6s %-18s %5s %-15s %-6s %-44s %-36s %9s" % header)
    for row in rows:
        print("%-6s %-18s %5d %-15s %-6s %-44s %-36s %9d" % row)
    print()
    print("endpoints under each exception")
    for (mode, name, line, command, check), count in reach.items():
        print("%-6s %-18s %5d %-15s %-6s %9d" % (mode, name, line, command, "setup" if check == "max" else "hold",
                                                  count))
    print("%d endpoints under %d exception checks, counted once for each" % (sum(reach.values()), len(reach)))
    with open(os.path.join(arguments.workdir, "exceptions.csv"), "w") as handle:
        handle.write(",".join(header) + "\n")
        for row in rows:
            handle.write(",".join('"%s"' % field if isinstance(field, str) and "," in field else str(field)
                                  for field in row) + "\n")
    print()
    for failure in failures[:40]:
        print(failure)
    if len(failures) > 40:
        print("... and %d more" % (len(failures) - 40))
    if failures:
        print("exceptions: FAIL")
        return 1
    print("exceptions: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
