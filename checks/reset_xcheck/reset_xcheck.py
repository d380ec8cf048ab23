#!/usr/bin/env python3
"""Four-state check that every output is known once both resets have acted."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import cell_models  # noqa: E402
import common  # noqa: E402
import netlist as netlist_reader  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def rtl_sources(replacements):
    files = [os.path.join(common.ROOT, path) for path in common.design()["files"]]
    for original, copy in replacements.items():
        original = os.path.join(common.ROOT, original)
        if original not in files:
            raise common.CheckError("%s is not an RTL file of the design" % original)
        if not os.path.exists(copy):
            raise common.CheckError("no such file: %s" % copy)
        files[files.index(original)] = os.path.abspath(copy)
    return files


def kit_cells_in(files, platform):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b", handle.read()))
    libraries = cell_models.asap7_libraries(platform, flavors=cell_models.flavors_of(names))
    return cell_models.load_cells(libraries, names), names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="the RTL of the design file")
    source.add_argument("--netlist", help="a gate-level netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL_FILE=COPY",
                        help="simulate COPY in place of one RTL file")
    parser.add_argument("--simulator", required=True, help="command template")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--platform", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    workdir = os.path.abspath(arguments.workdir)
    os.makedirs(workdir, exist_ok=True)
    platform = common.platform_dir(arguments.platform)
    models = os.path.join(workdir, "cells.v")
    plusargs = []
    defines = []
    try:
        if arguments.rtl:
            replacements = dict(item.split("=", 1) for item in arguments.replace)
            design_files = rtl_sources(replacements)
            cells, names = kit_cells_in(design_files, platform)
            cell_models.write_models(cells, names, models)
            defines = common.design().get("defines", [])
            plusargs.append("+check_scan_out")
            label = "RTL" + "".join(" with %s for %s" % (copy, original) for original, copy in replacements.items())
        else:
            if arguments.replace:
                raise common.CheckError("--replace applies to the RTL only")
            netlist, cells, physical = common.read_design(arguments.netlist, platform)
            common.write_cell_models(cells, physical, models, skip=set(common.design().get("macros", [])))
            design_files = [os.path.abspath(arguments.netlist)]
            stitched = any(cell.is_scan_flop() for cell in cells.values())
            if not stitched:
                plusargs.append("+check_scan_out")
            label = "netlist %s (%d instances)" % (arguments.netlist, len(netlist.instances))
        files = os.path.join(workdir, "files.f")
        with open(files, "w") as handle:
            for name in defines:
                handle.write("+define+%s\n" % name)
            for path in [models] + common.macro_models() + design_files + [os.path.join(HERE, "reset_xcheck_tb.sv")]:
                handle.write(path + "\n")

        log = os.path.join(workdir, "simulation.log")
        returncode, text = common.run_simulator(arguments.simulator, files, "reset_xcheck_tb", workdir,
                                                arguments.seed, plusargs, log, arguments.timeout)
    except (common.CheckError, netlist_reader.NetlistError, cell_models.LibertyError, OSError) as error:
        print("reset_xcheck: FAIL (%s)" % error)
        return 2

    print("%s, seed %d" % (label, arguments.seed))
    if "+check_scan_out" not in plusargs:
        print("scan_out is not checked: each bit shows the last flop of its chain")
    errors = [line.strip() for line in text.splitlines() if re.match(r"\s*(ERROR|Error|%Error)", line)]
    summary = [line.strip() for line in text.splitlines() if line.startswith("RESET_XCHECK")]
    for line in summary[:1] + errors[:12]:
        print(line)
    if len(errors) > 12:
        print("... %d more errors in %s" % (len(errors) - 12, log))
    passed = returncode == 0 and not errors and "RESET_XCHECK PASS" in summary
    if not passed:
        if returncode != 0 and not errors:
            print("simulator exited with %d (log %s)" % (returncode, log))
        print("reset_xcheck: FAIL")
        return 1
    print("reset_xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
