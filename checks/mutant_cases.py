#!/usr/bin/env python3
"""The testbench must fail on every patched copy of the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models  # noqa: E402
import common  # noqa: E402


def patched_copy(patch, workdir):
    if os.path.exists(workdir):
        shutil.rmtree(workdir)
    os.makedirs(workdir)
    shutil.copytree(os.path.join(common.ROOT, "rtl"), os.path.join(workdir, "rtl"))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i",
                             os.path.abspath(patch)], cwd=workdir, capture_output=True, text=True)
    if result.returncode != 0:
        raise common.CheckError("%s does not apply: %s" % (patch, (result.stdout + result.stderr).strip()))


def file_list(workdir, platform):
    settings = common.design()
    bench = settings["bench"]
    design_files = [os.path.join(workdir, path) for path in settings["files"]]
    names = set()
    for path in design_files:
        with open(path) as handle:
            names.update(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b", handle.read()))
    libraries = cell_models.asap7_libraries(platform, flavors=cell_models.flavors_of(names))
    models = os.path.join(workdir, "cells.v")
    cell_models.write_models(cell_models.load_cells(libraries, names), names, models)

    # The bench reads its data by paths relative to the checkout
    for data in bench.get("data", []):
        link = os.path.join(workdir, data)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        os.symlink(os.path.join(common.ROOT, data), link)

    files = os.path.join(workdir, "files.f")
    with open(files, "w") as handle:
        if "timescale" in bench:
            handle.write("--timescale %s\n" % bench["timescale"])
        for name in dict.fromkeys(settings.get("defines", []) + bench.get("defines", [])):
            handle.write("+define+%s\n" % name)
        for directory in bench.get("inc", []):
            handle.write("+incdir+%s\n" % os.path.join(common.ROOT, directory))
        for path in [models] + common.macro_models() + design_files:
            handle.write(path + "\n")
        for path in bench["files"]:
            handle.write(os.path.join(common.ROOT, path) + "\n")
    return files, bench["top"]


def run_bench(patch, arguments, runs, platform):
    """The first run that fails, with its first failure, or None when every run passes."""
    name = os.path.splitext(os.path.basename(patch))[0]
    workdir = os.path.join(os.path.abspath(arguments.workdir), name)
    patched_copy(patch, workdir)
    files, top = file_list(workdir, platform)
    for run in runs:
        log = os.path.join(workdir, re.sub(r"[^\w.-]+", "_", run.lstrip("+")) + ".log")
        returncode, text = common.run_simulator(arguments.simulator, files, top, workdir, arguments.seed,
                                                run.split(), log, arguments.timeout)
        failures = [line.strip() for line in text.splitlines() if line.startswith("BENCH FAIL")]
        if failures:
            return run, failures[0]
        if returncode != 0 or "BENCH PASS" not in text:
            raise common.CheckError("%s: the bench did not finish (exit %d, log %s)" % (run, returncode, log))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", nargs="+", help="unified diffs of rtl/, applied with patch -p1")
    parser.add_argument("--simulator", required=True, help="command template")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--runs", default=None,
                        help="comma-separated bench runs, in order (default: every run of the design file)")
    parser.add_argument("--platform", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    if arguments.runs:
        runs = ["+test=" + run for run in arguments.runs.split(",")]
    else:
        runs = common.design()["bench"]["plusargs"]
    platform = common.platform_dir(arguments.platform)

    survivors = []
    for patch in arguments.patches:
        name = os.path.basename(patch)
        try:
            caught = run_bench(patch, arguments, runs, platform)
        except (common.CheckError, cell_models.LibertyError, OSError) as error:
            print("%s: could not run (%s)" % (name, error))
            print("mutant_cases: FAIL")
            return 2
        if caught is None:
            survivors.append(name)
            print("%s: survived %s" % (name, " ".join(runs)))
        else:
            print("%s: caught by %s: %s" % (name, caught[0], caught[1]))

    if survivors:
        print("mutant_cases: FAIL (%d of %d survived)" % (len(survivors), len(arguments.patches)))
        return 1
    print("mutant_cases: PASS (%d caught)" % len(arguments.patches))
    return 0


if __name__ == "__main__":
    sys.exit(main())
