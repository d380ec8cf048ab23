"""Helpers shared by the project's own checks."""

import json
import os
import re
import shlex
import signal
import subprocess

import cell_models
import netlist as netlist_reader

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


def design():
    """The variant's design file, which the build names in LEVERET_DESIGN."""
    path = os.path.join(ROOT, os.environ.get("LEVERET_DESIGN", "design.json"))
    with open(path) as handle:
        return json.load(handle)


def platform_dir(given=None):
    if given:
        return given
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7")


def macro_cells(platform):
    cells = {}
    for name in design().get("macros", []):
        path = os.path.join(platform, "lib", "NLDM", name + ".lib")
        if not os.path.exists(path):
            raise CheckError("no Liberty view of macro %s at %s" % (name, path))
        cells.update(cell_models.read_library(path, {name}))
    return cells


def macro_models():
    return [os.path.join(ROOT, "rtl", "sim", name + ".sv") for name in design().get("macros", [])]


def read_design(path, platform):
    """The netlist or DEF, with the Liberty view of every master it uses."""
    if not os.path.exists(path):
        raise CheckError("no such file: %s" % path)
    macros = macro_cells(platform)

    def pin_widths(master, pin):
        cell = macros.get(master)
        if cell is not None and pin in cell.buses:
            return cell_models.bus_range(cell, pin)
        return None

    netlist = netlist_reader.read(path, design()["top"], pin_widths)
    masters = netlist.masters()
    standard = {name for name in masters if name not in macros}
    libraries = cell_models.asap7_libraries(platform, flavors=cell_models.flavors_of(standard))
    cells = cell_models.load_cells(libraries, standard)
    cells.update(macros)
    physical = set()
    for instance in netlist.instances.values():
        if instance.master not in cells:
            if instance.pins:
                raise CheckError("no Liberty cell %s (instance %s)" % (instance.master, instance.name))
            physical.add(instance.master)
    return netlist, cells, physical


def write_cell_models(cells, physical, path, skip=()):
    names = [name for name in cells if name not in skip]
    cell_models.write_models(cells, names, path)
    with open(path, "a") as handle:
        for name in sorted(physical):
            handle.write("module %s;\nendmodule\n\n" % name)


def run_simulator(template, files, top, workdir, seed, plusargs, log_path, timeout):
    """Run one simulation from a command template with {files} {top} {workdir} {seed} {plusargs}."""
    command = template.format(files=shlex.quote(files), top=top, workdir=shlex.quote(workdir),
                              seed=seed, plusargs=" ".join(shlex.quote(arg) for arg in plusargs))
    with open(log_path, "w") as log:
        log.write("# " + command + "\n")
        log.flush()
        process = subprocess.Popen(command, shell=True, cwd=workdir, stdout=log, stderr=subprocess.STDOUT,
                                   executable="/bin/bash", start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("simulation ran past %d s (log %s)" % (timeout, log_path))
    with open(log_path) as log:
        text = log.read()
    return returncode, text


def read_def(path):
    """The text of a DEF file and its database units per micron."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units is None:
        raise CheckError("%s has no UNITS line" % path)
    return text, float(units.group(1))
