#!/usr/bin/env python3
"""Copy of one RTL file with the reset assignment of one register taken out."""

import argparse
import re
import sys


def drop_reset(text, register):
    lines = text.splitlines(keepends=True)
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*(core_reset|ring_reset)\b", line):
            in_reset = True
        elif in_reset and re.search(r"\bend\b.*\belse\b", line):
            in_reset = False
        if in_reset and re.match(r"\s*%s\s*<=" % re.escape(register), line):
            del lines[number]
            return "".join(lines)
    raise SystemExit("no reset assignment of %s found" % register)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(drop_reset(text, arguments.register))
    return 0


if __name__ == "__main__":
    sys.exit(main())
