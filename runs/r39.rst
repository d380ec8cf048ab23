=========================================
Run r39: release run of commit ec3cb6b
=========================================

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit ec3cb6b
(release 1.10), with an empty build folder and four threads, where the locked
limits are compared. Free space was checked first (74 GB free); this machine
held no earlier release build folder, so run r37's stage times could not be
read, and the times below are the baseline for the next release run. The run
started at 20:25:52 and ended at 21:55:19 with status 0, 89 minutes 27
seconds (run r37: 214 minutes; run r36: 93 minutes)::

    release 1.3, grade 1125, routed DEF: record 1674e6d7...2215, rebuilt 1674e6d7...2215
    release 1.5 full 1125 routed DEF: record 8d2508a6...424f, rebuilt 8d2508a6...424f
    release 1.6 netlist base 1125: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.5 metal 1125 routed DEF: record 91fde0b9...cd37, rebuilt 91fde0b9...cd37
    release 1.3, grade 1333, routed DEF: record b54f41f0...a17e, rebuilt b54f41f0...a17e
    release 1.5 full 1333 routed DEF: record fe824e67...239e, rebuilt fe824e67...239e
    release 1.6 netlist base 1333: record b689fade...22cd, rebuilt b689fade...22cd
    release 1.5 metal 1333 routed DEF: record 2d302da1...3856, rebuilt 2d302da1...3856
    release 1.9 compact routed DEF: record a64ef60e...b33d, rebuilt a64ef60e...b33d
    release 1.6 netlist compact: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.10 large routed DEF: record 1fa68b52...5c40, rebuilt 1fa68b52...5c40
    release 1.6 netlist large: record 36a52244...3a5c, rebuilt 36a52244...3a5c
    SIGNOFF PASS leveret: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-1333-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret-large: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each configuration compared the lock and its record and met the release bars.
The four base DEFs equal release 1.5's checksums, the area-reduced
derivative's equals run r35's and the large-table derivative's equals run
r38's, so the figures of runs r22, r35 and r38 hold for release 1.10. All four
netlists equal release 1.6's. The own checks, the spare checks, the layer
compares, the placement checks on both derivatives' routed DEFs (0 misses)
and ``check-cases`` passed on every database; ``mutant-cases`` caught 16
mutants at each of the base part's four databases and the area-reduced
derivative, and 12 at the large-table derivative. The hand-off views of all four parts were built, and
the large-table derivative's insertion table equals run r38's.

Stage times
===========

``make stage-times`` on the clone after the run (flow stage logs, and each
sign-off run's checks, whose seconds count from the run's start). Sign-off's
tool runs go side by side, so their summed time is far above each run's
length.

.. list-table::
   :header-rows: 1

   * - Build folder
     - Flow stages
     - Flow peak memory
     - Sign-off runs
     - Sign-off tool runs, summed
   * - build (1.125 GHz full build and metal-only change)
     - 2.4 min
     - 1,273 MB
     - 13.7 min
     - 225.7 min
   * - build/g1333
     - 1.5 min
     - 1,353 MB
     - 13.6 min
     - 225.8 min
   * - release 1.3 rebuilds (1.125 and 1.333 GHz)
     - 1.3 and 1.3 min
     - 1,343 and 1,269 MB
     -
     -
   * - build/compact
     - 1.2 min
     - 1,311 MB
     - 6.4 min
     - 108.0 min
   * - build/large
     - 2.4 min
     - 1,832 MB
     - 12.6 min
     - 204.1 min

The flow and sign-off account for 56 of the 89 minutes; the rest is
synthesis, the project's own checks (scan shift, reset, bus, exceptions and
the mutant and case runs of the bench), the metal-only edits and the hand-off
views, which write no stage logs of their own and were not timed. In the
large-table derivative's sign-off the IR check ended last (757 s), after DRC
(722 s) and power (597 s); its global route stage took 41 s of the flow's 2.4
minutes. Run r37's longer time cannot be read now; the machine it ran on is
gone.

CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed 29 steps in
7 minutes 23 seconds on ec3cb6b.
