#!/usr/bin/env python3
"""Puts the wires of the changed nets, routed in the scratch session, into the edited DEF."""

import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s+- (\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    if not inside:
        raise SystemExit("no NETS section")
    return entries


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [name for name in open(args.nets).read().split() if name]
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    # A changed net must have the same pins in both, and wires only in the routed one
    replacements = {}
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            raise SystemExit(f"net {name} is missing from the edited or the routed DEF")
        if connections(edited, edited_entries[name]) != connections(routed, routed_entries[name]):
            raise SystemExit(f"net {name} has other pins in the routed DEF")
        old = " ".join(edited[edited_entries[name][0]:edited_entries[name][1] + 1])
        if "+ ROUTED" in old:
            raise SystemExit(f"net {name} still has wires in the edited DEF")
        start, end = routed_entries[name]
        if len(connections(routed, routed_entries[name])) > 1 and "+ ROUTED" not in " ".join(routed[start:end + 1]):
            raise SystemExit(f"net {name} was not routed")
        replacements[edited_entries[name][0]] = (edited_entries[name][1], routed[start:end + 1])

    # Nets that were held stay as the edited DEF has them, line for line
    out = []
    index = 0
    while index < len(edited):
        if index in replacements:
            end, new_lines = replacements[index]
            out.extend(new_lines)
            index = end + 1
        else:
            out.append(edited[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"{len(replacements)} nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
