#!/usr/bin/env python3
"""Copy of a stitched netlist or DEF with one scan flop's SI pin moved onto its own D net."""

import argparse
import re
import sys


def scan_flops_verilog(text):
    return [match for match in re.finditer(r"\b(SDF\w+)\s+(\\\S+|\w+)\s*\(", text)]


def instance_text(text, start):
    end = text.index(");", start)
    return end + 2


def break_verilog(text, name):
    flops = scan_flops_verilog(text)
    if not flops:
        raise SystemExit("no scan flop in the netlist")
    if name is None:
        chosen = flops[len(flops) // 2]
    else:
        chosen = next((match for match in flops if match.group(2).lstrip("\\") == name), None)
        if chosen is None:
            raise SystemExit("no scan flop named %s" % name)
    end = instance_text(text, chosen.start())
    body = text[chosen.start():end]
    data = re.search(r"\.D\s*\(\s*([^()]*?)\s*\)", body)
    scan = re.search(r"\.SI\s*\(\s*([^()]*?)\s*\)", body)
    if data is None or scan is None:
        raise SystemExit("%s has no D or SI connection" % chosen.group(2))
    changed = body[:scan.start()] + ".SI(%s)" % data.group(1) + body[scan.end():]
    print("%s: SI moved from %s to %s" % (chosen.group(2).lstrip("\\"), scan.group(1), data.group(1)))
    return text[:chosen.start()] + changed + text[end:]


def break_def(text, name):
    components = re.findall(r"^\s*-\s+(\S+)\s+(SDF\w+)", text, re.M)
    if not components:
        raise SystemExit("no scan flop in the DEF")
    if name is None:
        name = components[len(components) // 2][0]
    pattern_si = re.compile(r"\(\s*%s\s+SI\s*\)" % re.escape(name))
    pattern_d = re.compile(r"\(\s*%s\s+D\s*\)" % re.escape(name))
    scan_net = pattern_si.search(text)
    data_net = pattern_d.search(text)
    if scan_net is None or data_net is None:
        raise SystemExit("%s has no D or SI net" % name)
    text = text[:scan_net.start()] + text[scan_net.end():]
    data_net = pattern_d.search(text)
    text = text[:data_net.end()] + " ( %s SI )" % name + text[data_net.end():]
    print("%s: SI moved onto the net of its D pin" % name)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--instance", help="scan flop to break (default: the middle one in the file)")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.source.endswith(".def"):
        text = break_def(text, arguments.instance)
    else:
        text = break_verilog(text, arguments.instance)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
