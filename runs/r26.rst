===========================
Run r26: release run of 1.5
===========================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 2a31786,
with an empty build folder and four threads, where the locked limits are
compared. For each grade it built the 1.4 RTL to GDS and compared the routed
DEF with its checksum in runs/r24.rst, rebuilt release 1.3 and checked it,
made the metal-only change and compared its DEF too, signed off both
databases, ran the own checks, the spare check, the layer compare and
``check-cases``, and built the hand-off views. The derivative followed with
its full build, sign-off, own checks, spare check, ``check-cases`` and hand-off
views in ``build/compact/handoff/``. It took 95 minutes 36 seconds and ended
with status 0::

    release 1.3, grade 1125, routed DEF: record 1674e6d7...2215, rebuilt 1674e6d7...2215
    release 1.4, full 1125, routed DEF: record 8d2508a6...424f, rebuilt 8d2508a6...424f
    release 1.4, metal 1125, routed DEF: record 91fde0b9...cd37, rebuilt 91fde0b9...cd37
    release 1.3, grade 1333, routed DEF: record b54f41f0...a17e, rebuilt b54f41f0...a17e
    release 1.4, full 1333, routed DEF: record fe824e67...239e, rebuilt fe824e67...239e
    release 1.4, metal 1333, routed DEF: record 2d302da1...3856, rebuilt 2d302da1...3856
    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration compared the lock and its record and met the release bars.
The own checks passed on all five databases (scan shift through the eight
chains, the reset check, the bus plan, the cell mix, the exceptions and the 12
recorded mutants), the spare check on all five and the layer compare on both
metal-only changes::

    scan_shift: PASS (8 chains, 11614 scan flops)    full builds of both grades
    scan_shift: PASS (8 chains, 11610 scan flops)    metal-only changes
    scan_shift: PASS (8 chains, 11624 scan flops)    derivative
    mutant_cases: PASS (12 caught)
    spare check: PASS
    layer compare: PASS

``check-cases`` ran on each full build's routed database, both grades' and the
derivative's, and every check refused its bad inputs, among them the new pin
order case (two west pins swapped) on all three and the ring reach case on the
derivative, which the grades skip because their floorplans state no ring
reach::

    MISS pin order: west edge pin 29 is req_tag[14], the reference order has req_addr[10]
    ring: clusters c37, c38, c39, c40, c41, c42, c43, c44 moved to the core corner (2.160, 2.160)
    spare case ring skipped: build/floorplan/floorplan.json states no ring_reach_um

Release 1.4's four routed DEFs equal their checksums, and its hand-off
netlists and insertion-delay tables are byte for byte those of run r23. The
derivative's routed DEF, netlist, LEF and insertion table equal those of run
r25, so the figures of runs/r25.rst stand for the release.

CI (``bash .ci/run`` in a fresh clone of 04ab214 with an empty HOME) passed 22
steps and failed none, in 18 minutes 22 seconds, among them the derivative
through placement with its placement, spare and bus-plan checks, equivalence
at placement and the early sign-off. The commits between 04ab214 and 2a31786
change documents only.
