===========================
Run r29: release run of 1.6
===========================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 1c927d9,
with an empty build folder and four threads, where the locked limits are
compared. For each grade it built the RTL to GDS and compared the routed DEF
with its release 1.5 checksum in runs/r27.rst, rebuilt release 1.3 and checked
it, made the metal-only change and compared its DEF too, signed off both
databases, ran the own checks, the spare check, the layer compare and
``check-cases``, and built the hand-off views. The area-reduced derivative
followed with its full build, compared with its own checksum, and the
large-table derivative with its full build, each with its sign-off, own
checks, spare check, ``check-cases`` and hand-off views. It took 110 minutes
54 seconds and ended with status 0::

    release 1.3, grade 1125, routed DEF: record 1674e6d7...2215, rebuilt 1674e6d7...2215
    release 1.5, full 1125, routed DEF: record 8d2508a6...424f, rebuilt 8d2508a6...424f
    release 1.5, metal 1125, routed DEF: record 91fde0b9...cd37, rebuilt 91fde0b9...cd37
    release 1.3, grade 1333, routed DEF: record b54f41f0...a17e, rebuilt b54f41f0...a17e
    release 1.5, full 1333, routed DEF: record fe824e67...239e, rebuilt fe824e67...239e
    release 1.5, metal 1333, routed DEF: record 2d302da1...3856, rebuilt 2d302da1...3856
    release 1.5, compact, routed DEF: record 8edef3bc...1d40, rebuilt 8edef3bc...1d40
    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-large: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration compared the lock and its record and met the release bars.
The own checks passed on all six databases (scan shift through the eight
chains, the reset check, the bus plan, the cell mix, the exceptions and the 12
recorded mutants), the spare check on all six and the layer compare on both
metal-only changes::

    scan_shift: PASS (8 chains, 11614 scan flops)    full builds of both grades
    scan_shift: PASS (8 chains, 11610 scan flops)    metal-only changes
    scan_shift: PASS (8 chains, 11624 scan flops)    area-reduced derivative
    scan_shift: PASS (8 chains, 18794 scan flops)    large-table derivative
    mutant_cases: PASS (12 caught)
    spare check: PASS
    layer compare: PASS

``check-cases`` ran on the four full builds' routed databases, and every check
refused its bad inputs, among them two swapped west pins on all four and the
ring reach case on both derivatives, which the grades skip because their
floorplans state no ring reach::

    MISS pin order: west edge pin 29 is req_tag[14], the reference order has req_addr[10]
    ring: clusters c71, c72, c73, c74, c75, c76, c77, c78, c79, c80, c81, c82, c83, c84 moved to the core corner (2.160, 2.160)

Release 1.5's five routed DEFs equal their checksums. The large-table
derivative's routed DEF equals run r28's (sha256 50198b13...f8ba), and so do
its hand-off netlist, LEF and insertion table, so the figures of runs/r28.rst
stand for the release.

The first attempt, from commit ce6a9a2, stopped at the metal-only change's
patch check, which compared release 1.3 with the ECO patch against this tree,
whose RTL and bench now also hold the large-table derivative. The check now
compares with release 1.4's own commit (2e73ac2), and a changed RTL line in the
copy fails it; before, only a difference in the last compared folder failed
it. That attempt was stopped and this run started afresh.

CI (``bash .ci/run`` in a fresh clone of cb022c6 with an empty HOME) passed 29
steps and failed none in 7 minutes 42 seconds, with the four layouts' groups
side by side at four threads each: the base with its bench, coverage, drawn
and recorded mutants and exceptions check, the 1.333 GHz grade with its
bench, and both derivatives, each through placement with the placement, spare
and bus-plan checks, equivalence at placement and the early sign-off, and the
large-table derivative's bench, coverage and drawn mutants. The commits
between cb022c6 and 1c927d9 change documents and the metal-only change's
patch check, which CI does not run. CI ran again in a fresh clone of 2ab3eb2,
which follows the release commit with documents only, and passed the same 29
steps in 8 minutes 34 seconds.
