#!/usr/bin/env python3
"""Writes a copy of the functional SDC whose commit-request exception ends on every core register."""

import sys

source, target = sys.argv[1], sys.argv[2]
narrow = "-to [get_cells u_writer.u_request_sync.stage1_q*]"
with open(source) as handle:
    text = handle.read()
if text.count(narrow) != 2:
    sys.exit("expected the commit request's two exceptions in %s" % source)
with open(target, "w") as handle:
    handle.write(text.replace(narrow, "-to [get_clocks clk]"))
