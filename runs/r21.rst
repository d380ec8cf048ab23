Run r21: release run of 1.3
===========================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 069059e,
with an empty build folder and four threads. It rebuilt release 1.0 from its
commit and checked its DEF's checksum, applied release 1.1's ECO, built both
grades of release 1.3 from the RTL to GDS, ran sign-off on all three, the
project's own checks on each database, the spare check on both grades and
both grades' hand-off views. It took 44 minutes 56 seconds::

    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration compared its record (21 of 21 figures) and met the
release bars. The own checks passed 21 times (seven on each database) and
the spare check twice::

    scan_shift: PASS (8 chains, 11610 scan flops)
    mutant_cases: PASS (4 caught)
    spare check: PASS

The routed DEFs of both grades are byte for byte those of run r20, and the
hand-off views give the same clock insertion delays as run r20's, so the
figures of runs/r20.rst stand for the release.

CI (``bash .ci/run`` in a fresh clone of 069059e with an empty HOME) passed
15 steps and failed none, in 12 minutes 11 seconds, among them the spare
check on both grades' placed designs.

Not run here: ``make check-cases``, which ran on run r20's routed databases of
both grades and saw every check refuse its bad inputs.
