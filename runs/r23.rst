===========================
Run r23: release run of 1.4
===========================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 0594764,
with an empty build folder and four threads. For each grade it built the 1.4
RTL from synthesis to GDS, rebuilt release 1.3 from 069059e and checked its
routed DEF against the checksums of runs/r22.rst, applied
``eco/discard_default.patch`` to a copy of release 1.3 and synthesized it,
made the metal-only change, signed off both databases, ran the project's own
checks, the spare check and the layer compare, and built the hand-off views
from the changed database. It took 65 minutes 48 seconds::

    release 1.3, grade 1125, routed DEF: record 1674e6d7...2215, rebuilt 1674e6d7...2215
    release 1.3, grade 1333, routed DEF: record b54f41f0...a17e, rebuilt b54f41f0...a17e
    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration compared its record and met the release bars. The own
checks passed on all four databases, and the spare check and the layer
compare on each::

    scan_shift: PASS (8 chains, 11614 scan flops)    full builds
    scan_shift: PASS (8 chains, 11610 scan flops)    metal-only changes
    mutant_cases: PASS (12 caught)
    spare check: PASS
    layer compare: PASS

The routed DEFs of all four databases, both hand-off netlists and both
insertion-delay tables are byte for byte those of run r22, so the figures of
runs/r22.rst stand for the release.

CI (``bash .ci/run`` in a fresh clone of 0594764 with an empty HOME) passed
16 steps and failed none, in 11 minutes 36 seconds, among them the recorded
mutants and the spare check on both grades' placed designs.
``make check-cases`` on run r22's routed full builds of both grades saw every
check refuse its bad inputs, the spare check's tie and record cases and the
layer compare's moved M6 wire among them.
