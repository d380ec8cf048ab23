#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import cell_models  # noqa: E402
import common  # noqa: E402
import netlist as netlist_reader  # noqa: E402

CHAINS = 8
RING_CHAIN = 7
HERE = os.path.dirname(os.path.abspath(__file__))


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin, bit in instance.pins.items():
                net = netlist.net(bit)
                if pin.split("[")[0] in cell.outputs:
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for bit, direction in netlist.port_bits.items():
            net = netlist.net(bit)
            if direction == "input":
                self.drivers[net] = ("", bit)
            else:
                self.loads.setdefault(net, []).append(("", bit))
        self.kinds = {name: cell_models.single_input(cell) for name, cell in cells.items()
                      if not cell.buses}
        self.source_cache = {}

    def cell(self, instance_name):
        return self.cells[self.netlist.instances[instance_name].master]

    def pin_net(self, instance_name, pin):
        bit = self.netlist.instances[instance_name].pins.get(pin)
        return None if bit is None else self.netlist.net(bit)

    def forward(self, net):
        """SI pins and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance_name, pin in self.loads.get(current, []):
                if instance_name == "":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                    continue
                cell = self.cell(instance_name)
                kind = self.kinds.get(cell.name)
                if kind is not None:
                    output = self.pin_net(instance_name, cell.outputs[0])
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter")))
                elif pin == "SI" and cell.is_scan_flop():
                    found.append(("flop", instance_name, inversions))
        return found

    def source(self, net):
        """The port a clock or enable net comes from, through buffers, inverters and clock gates."""
        if net in self.source_cache:
            return self.source_cache[net]
        path = []
        current = net
        answer = "a path of over 200 cells"
        for _ in range(200):
            if netlist_reader.is_constant(current):
                answer = current
                break
            driver = self.drivers.get(current)
            if driver is None:
                answer = "undriven"
                break
            instance_name, pin = driver
            if instance_name == "":
                answer = pin
                break
            cell = self.cell(instance_name)
            if self.kinds.get(cell.name) is not None:
                following = self.pin_net(instance_name, cell.inputs[0])
            elif cell.clock_gate:
                following = self.pin_net(instance_name, "CLK")
            else:
                answer = "logic (%s)" % cell.name
                break
            path.append(current)
            if following is None or following in self.source_cache:
                answer = self.source_cache.get(following, "undriven")
                break
            current = following
        for visited in path:
            self.source_cache[visited] = answer
        self.source_cache[net] = answer
        return answer


def trace_chains(design):
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inversions": 0, "inverters": 0, "problem": None}
        chains.append(chain)
        port = "scan_in[%d]" % index
        if port not in design.netlist.port_bits:
            chain["problem"] = "no port %s" % port
            continue
        reached = design.forward(design.netlist.net(port))
        while True:
            if not reached:
                last = chain["flops"][-1] if chain["flops"] else port
                chain["problem"] = "broken after %s (reaches no SI pin and no scan_out)" % last
                break
            if len(reached) > 1:
                names = ", ".join(target for _, target, _ in reached[:4])
                chain["problem"] = "branches after %s into %s" % (chain["flops"][-1] if chain["flops"] else port,
                                                                  names)
                break
            kind, target, inversions = reached[0]
            chain["inversions"] += inversions
            chain["inverters"] += inversions
            if kind == "port":
                if target != "scan_out[%d]" % index:
                    chain["problem"] = "ends on %s" % target
                chain["end"] = target
                break
            if target in on_chain:
                chain["problem"] = "meets %s a second time" % target
                break
            on_chain.add(target)
            chain["flops"].append(target)
            output, inverting = cell_models.scan_polarity(design.cell(target))
            chain["inversions"] += inverting
            net = design.pin_net(target, output)
            reached = design.forward(net) if net is not None else []
        domains = {}
        for flop in chain["flops"]:
            clock = design.source(design.pin_net(flop, "CLK"))
            domains[clock] = domains.get(clock, 0) + 1
        chain["domains"] = domains
    return chains, on_chain


def check_structure(design, chains, on_chain):
    problems = []
    scan_flops = [name for name, instance in design.netlist.instances.items()
                  if design.cells.get(instance.master) is not None and design.cells[instance.master].is_scan_flop()]
    loose = sorted(set(scan_flops) - on_chain)
    if loose:
        problems.append("%d scan flops on no chain (%s)" % (len(loose), ", ".join(loose[:3])))
    enables = {}
    for name in scan_flops:
        source = design.source(design.pin_net(name, "SE"))
        enables[source] = enables.get(source, 0) + 1
    for source, count in sorted(enables.items()):
        if source != "scan_en":
            problems.append("%d scan flops take SE from %s" % (count, source))
    for chain in chains:
        if chain["problem"]:
            problems.append("chain %d %s" % (chain["index"], chain["problem"]))
            continue
        domains = chain["domains"]
        expected = "ring_clk" if chain["index"] == RING_CHAIN else "clk"
        if list(domains) != [expected]:
            listing = ", ".join("%s %d" % item for item in sorted(domains.items()))
            problems.append("chain %d is clocked by %s, expected %s alone" % (chain["index"], listing, expected))
    plain = sum(1 for instance in design.netlist.instances.values()
                if design.cells.get(instance.master) is not None and design.cells[instance.master].ff is not None
                and not design.cells[instance.master].is_scan_flop())
    return problems, len(scan_flops), plain


# Simulation

def write_pattern(path, cycles, seed):
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    with open(path, "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[index]) for index in reversed(range(CHAINS))) + "\n")
    return pattern


def read_shift_lines(text, cycles):
    seen = {}
    for line in text.splitlines():
        match = re.match(r"\s*SHIFT (\d+) ([01xXzZ]{%d})\s*$" % CHAINS, line)
        if match:
            seen[int(match.group(1))] = match.group(2).lower()
    if len(seen) != cycles or "SHIFT DONE" not in text:
        raise common.CheckError("simulation printed %d of %d shift cycles" % (len(seen), cycles))
    return [seen[cycle] for cycle in range(cycles)]


def compare(chain, pattern, observed):
    index = chain["index"]
    length = len(chain["flops"])
    parity = chain["inversions"] % 2
    position = CHAINS - 1 - index
    compared = 0
    mismatches = []
    for cycle in range(length - 1, len(pattern)):
        expected = str(pattern[cycle - length + 1][index] ^ parity)
        seen = observed[cycle][position]
        compared += 1
        if seen != expected:
            mismatches.append((cycle, expected, seen))
    return compared, mismatches


def best_alignment(index, pattern, observed, limit):
    """Length and inversion that would explain a chain's output, for a report on a failed chain."""
    position = CHAINS - 1 - index
    stream = [observed[cycle][position] for cycle in range(len(pattern))]
    for length in range(1, limit + 1):
        for parity in (0, 1):
            window = range(length - 1, len(pattern))
            if len(window) < 16:
                continue
            if all(stream[cycle] == str(pattern[cycle - length + 1][index] ^ parity) for cycle in window):
                return length, parity
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist (.v) or DEF")
    parser.add_argument("--simulator", required=True, help="command template")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--platform", default=None)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    workdir = os.path.abspath(arguments.workdir)
    os.makedirs(workdir, exist_ok=True)
    try:
        platform = common.platform_dir(arguments.platform)
        netlist, cells, physical = common.read_design(arguments.netlist, platform)
        design = Design(netlist, cells)

        chains, on_chain = trace_chains(design)
        problems, scan_flops, plain_flops = check_structure(design, chains, on_chain)
        print("netlist %s: %d instances, %d scan flops, %d other flops"
              % (arguments.netlist, len(netlist.instances), scan_flops, plain_flops))

        longest = max([len(chain["flops"]) for chain in chains] + [1])
        cycles = longest + arguments.margin
        pattern = write_pattern(os.path.join(workdir, "pattern.txt"), cycles, arguments.seed)

        source = os.path.abspath(arguments.netlist)
        if source.endswith(".def"):
            source = os.path.join(workdir, "netlist.v")
            netlist_reader.write_verilog(netlist, cells, source)
        macros = set(common.design().get("macros", []))
        models = os.path.join(workdir, "cells.v")
        common.write_cell_models(cells, physical, models, skip=macros)
        files = os.path.join(workdir, "files.f")
        with open(files, "w") as handle:
            for path in [models] + common.macro_models() + [source, os.path.join(HERE, "scan_shift_tb.sv")]:
                handle.write(path + "\n")

        plusargs = ["+pattern=" + os.path.join(workdir, "pattern.txt"), "+cycles=%d" % cycles]
        log = os.path.join(workdir, "simulation.log")
        returncode, text = common.run_simulator(arguments.simulator, files, "scan_shift_tb", workdir,
                                                arguments.seed, plusargs, log, arguments.timeout)
        if returncode != 0:
            raise common.CheckError("simulator exited with %d (log %s)" % (returncode, log))
        observed = read_shift_lines(text, cycles)
    except (common.CheckError, netlist_reader.NetlistError, cell_models.LibertyError, OSError) as error:
        print("scan_shift: FAIL (%s)" % error)
        return 2

    print("%d shift cycles at 10 ns, scan_en high, resets inactive, seed %d" % (cycles, arguments.seed))
    print()
    print("%-6s %7s  %-10s %9s %-9s %9s  %s" % ("chain", "length", "domain", "inverters", "inverted", "compared",
                                                "result"))
    failed = bool(problems)
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        domain = "+".join(sorted(chain.get("domains", {}))) or "-"
        inverted = "yes" if chain["inversions"] % 2 else "no"
        if chain["problem"]:
            found = best_alignment(index, pattern, observed, cycles - 16)
            seen = ("output follows scan_in after %d cycles%s" % (found[0], ", inverted" if found[1] else "")
                    if found else "output follows no delay of scan_in")
            print("%-6d %7s  %-10s %9s %-9s %9s  FAIL: %s; %s" % (index, length, domain, "-", "-", "-",
                                                                  chain["problem"], seen))
            failed = True
            continue
        compared, mismatches = compare(chain, pattern, observed)
        if mismatches:
            cycle, expected, seen = mismatches[0]
            result = "FAIL: %d of %d bits differ, first at cycle %d (expected %s, saw %s)" % (
                len(mismatches), compared, cycle, expected, seen)
            failed = True
        else:
            result = "pass"
        print("%-6d %7d  %-10s %9d %-9s %9d  %s" % (index, length, domain, chain["inverters"], inverted, compared,
                                                    result))
    print()
    for problem in problems:
        print("problem: " + problem)
    if failed:
        print("scan_shift: FAIL")
        return 1
    print("scan_shift: PASS (%d chains, %d scan flops)" % (CHAINS, scan_flops))
    return 0


if __name__ == "__main__":
    sys.exit(main())
