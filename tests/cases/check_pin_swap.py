#!/usr/bin/env python3
"""Copy of a DEF with two neighbouring pins of one edge swapped, for the placement check."""

import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")
LOCATION = re.compile(r"(\+\s*(?:PLACED|FIXED|FIRM)\s*)\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("edge", choices=EDGES)
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.def_path) as handle:
        text = handle.read()
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    start = re.search(r"^\s*PINS\s+\d+\s*;", text, re.M)
    end = re.compile(r"^\s*END\s+PINS\b", re.M).search(text, start.end())

    # Signal pins on the chosen edge, in their order along it
    pins = []
    offset = start.end()
    for statement in text[start.end():end.start()].split(";"):
        begin = offset
        offset += len(statement) + 1
        if not statement.strip().startswith("-") or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        place = LOCATION.search(statement)
        if place is None:
            continue
        x, y = int(place.group(2)), int(place.group(3))
        distance = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        if min(EDGES, key=distance.get) == arguments.edge:
            along = y if arguments.edge in ("west", "east") else x
            pins.append((along, statement.split()[1], begin + place.start(2), begin + place.end(3), (x, y)))
    pins.sort()
    if len(pins) < 2:
        raise SystemExit("fewer than two pins on the %s edge of %s" % (arguments.edge, arguments.def_path))

    # Two neighbours from the middle of the edge trade places, so every other check still holds
    first, second = pins[len(pins) // 2 - 1], pins[len(pins) // 2]
    for pin, other in sorted(((first, second), (second, first)), key=lambda pair: -pair[0][2]):
        text = text[:pin[2]] + "%d %d" % other[4] + text[pin[3]:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("pin swap: %s and %s of the %s edge traded places" % (first[1], second[1], arguments.edge))
    return 0


if __name__ == "__main__":
    sys.exit(main())
