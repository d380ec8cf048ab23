#!/usr/bin/env python3
"""Copy of the functional SDC with the core clock period shortened."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_bus_clock.py SDC PERIOD_PS OUTPUT")
    source, period, output = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"(create_clock -name clk -period )\S+", r"\g<1>" + period, text)
    if count != 1:
        raise SystemExit("no create_clock line for clk in %s" % source)
    with open(output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
