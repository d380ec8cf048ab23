#!/usr/bin/env python3
"""Copy of a DEF or netlist with a given share of its RVT cells moved to SLVT."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_cells_slvt.py DESIGN PERCENT OUTPUT")
    source, percent, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"\b((?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R\b")
    total = len(re.findall(r"\b(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(?:R|L|SL)\b", text))
    wanted = int(total * percent / 100.0)
    swapped = 0

    def swap(match):
        nonlocal swapped
        if swapped >= wanted:
            return match.group(0)
        swapped += 1
        return match.group(1) + "SL"

    text = pattern.sub(swap, text)
    if swapped < wanted:
        raise SystemExit("only %d RVT cells to swap, %d wanted" % (swapped, wanted))
    with open(output, "w") as handle:
        handle.write(text)
    print("%d of %d cells moved to SLVT" % (swapped, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
